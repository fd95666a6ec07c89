// Walk engine partition. Records and echoes from the banks are matched by page
// against 12 walk contexts and a queue of waiting pages. Each context reads the
// device table over AXI4, sends completions and changes the banks through
// updates, and one shared pipeline carries the actions of all contexts to the
// edge registers, one action per cycle.
module rme_walk
  import rme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic                     scan_in,
  output logic                     scan_out,

  // records and echoes, in pipeline order, from the crossbar's E6 register
  input  logic                     miss_valid,
  input  logic [BANK_W-1:0]        miss_bank,
  input  logic [2:0]               miss_kind,
  input  logic [TAG_W-1:0]         miss_tag,
  input  logic [PAGE_W-1:0]        miss_page,
  input  logic [LINE_W-1:0]        miss_line,
  input  logic                     miss_write,
  input  logic                     miss_way,
  input  logic                     miss_hit,
  input  logic                     miss_ok,
  input  logic                     miss_alloc,
  input  logic [WSEQ_W-1:0]        miss_wseq,
  input  logic [RSEQ_W-1:0]        miss_seq,
  input  logic [2:0]               miss_scrub,
  input  logic [CTX_W-1:0]         miss_ctx,
  output logic [MQ_ROOM_W-1:0]     miss_room,

  // updates to the crossbar, one per credit
  output logic                     up_valid,
  input  logic                     up_credit,
  output logic [BANK_W-1:0]        up_bank,
  output logic [CTX_W-1:0]         up_ctx,
  output logic [2:0]               up_op,
  output logic [PAGE_W-1:0]        up_page,
  output logic [1:0]               up_wr_pe,
  output logic                     up_pe_valid,
  output logic [PE_W-1:0]          up_entry,
  output logic                     up_wr_lm,
  output logic                     up_lm_valid,
  output logic [LINES-1:0]         up_map,
  output logic [FRAME_W-1:0]       up_frame,
  output logic [RSEQ_W-1:0]        up_seq,
  output logic [WSEQ_W-1:0]        up_wseq,

  // completions, one per credit
  output logic                     cpl_valid,
  input  logic                     cpl_credit,
  output logic [TAG_W-1:0]         cpl_tag,
  output logic [1:0]               cpl_status,
  output logic                     cpl_target,
  output logic [DADDR_W-1:0]       cpl_addr,
  output logic                     cpl_fill,
  output logic [DADDR_W-1:0]       cpl_fill_addr,

  // merge commands and flash page releases, one per credit
  output logic                     merge_valid,
  input  logic                     merge_credit,
  output logic                     merge_release,
  output logic [CTX_W-1:0]         merge_id,
  output logic [FPAGE_W-1:0]       merge_flash_page,
  output logic [FRAME_W-1:0]       merge_frame,
  output logic [LINES-1:0]         merge_map,

  // merge done, always accepted
  input  logic                     mdone_valid,
  input  logic [CTX_W-1:0]         mdone_id,
  input  logic [FPAGE_W-1:0]       mdone_flash_page,
  input  logic                     mdone_error,

  // AXI4 master to device DRAM, straight to the top's ports
  output logic                     dram_awvalid,
  input  logic                     dram_awready,
  output logic [AXI_ID_W-1:0]      dram_awid,
  output logic [ADDR_W-1:0]        dram_awaddr,
  output logic [7:0]               dram_awlen,
  output logic [2:0]               dram_awsize,
  output logic [1:0]               dram_awburst,
  output logic                     dram_wvalid,
  input  logic                     dram_wready,
  output logic [AXI_DATA_W-1:0]    dram_wdata,
  output logic [AXI_DATA_W/8-1:0]  dram_wstrb,
  output logic                     dram_wlast,
  input  logic                     dram_bvalid,
  output logic                     dram_bready,
  input  logic [AXI_ID_W-1:0]      dram_bid,
  input  logic [1:0]               dram_bresp,
  output logic                     dram_arvalid,
  input  logic                     dram_arready,
  output logic [AXI_ID_W-1:0]      dram_arid,
  output logic [ADDR_W-1:0]        dram_araddr,
  output logic [7:0]               dram_arlen,
  output logic [2:0]               dram_arsize,
  output logic [1:0]               dram_arburst,
  input  logic                     dram_rvalid,
  output logic                     dram_rready,
  input  logic [AXI_ID_W-1:0]      dram_rid,
  input  logic [AXI_DATA_W-1:0]    dram_rdata,
  input  logic [1:0]               dram_rresp,
  input  logic                     dram_rlast,

  // configuration and requests from control, one-cycle strobes on clk
  input  logic [ADDR_W-1:0]        cfg_l1_base,
  input  logic                     cfg_merge_valid,
  input  logic [PAGE_W-1:0]        cfg_merge_page,
  input  logic                     frame_valid,
  input  logic [FRAME_W-1:0]       frame_number,

  // status to control
  output logic                     stat_ready,
  output logic                     stat_frame_done,
  output logic                     stat_frame_ok,
  output logic                     stat_merge_done,
  output logic                     stat_merge_ok,
  output logic                     stat_write_fail,
  output logic [PAGE_W-1:0]        stat_fail_page,
  output logic                     stat_read_error,
  output logic [5:0]               stat_frames
);

  localparam int UP_CREDITS    = 2;
  localparam int CPL_CREDITS   = 4;
  localparam int MERGE_CREDITS = 2;
  localparam int MERGE_CTX     = NUM_CTX - 1;
  localparam int REQ_W         = NUM_CTX + 1;
  localparam int ENGINE        = NUM_CTX;

  // echoes of the engine's own updates carry these numbers instead of a context
  localparam logic [CTX_W-1:0] SCRUB_CTX   = 4'd14;
  localparam logic [CTX_W-1:0] UNFENCE_CTX = 4'd15;

  localparam logic [1:0] STEP_L1   = 2'd0;
  localparam logic [1:0] STEP_PE   = 2'd1;
  localparam logic [1:0] AXI_INCR  = 2'b01;
  localparam logic [1:0] AXI_OKAY  = 2'b00;

  // chains are stitched by the flow
  assign scan_out = 1'b0;

  // The top sends rst_n one stage early, and this register at the edge
  // brings the partition out of reset with the top's own logic.
  logic walk_rst_n;

  always_ff @(posedge clk)
    walk_rst_n <= rst_n;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic                 in_valid;
  logic                 in_record;
  logic                 in_echo;
  logic [BANK_W-1:0]    in_bank;
  logic [2:0]           in_kind;
  logic [TAG_W-1:0]     in_tag;
  logic [PAGE_W-1:0]    in_page;
  logic [LINE_W-1:0]    in_line;
  logic                 in_write;
  logic                 in_way;
  logic                 in_hit;
  logic                 in_ok;
  logic                 in_alloc;
  logic [WSEQ_W-1:0]    in_wseq;
  logic [RSEQ_W-1:0]    in_seq;
  logic [2:0]           in_scrub;
  logic [CTX_W-1:0]     in_ctx;

  logic                 up_back;
  logic                 cpl_back;
  logic                 merge_back;

  logic                 md_valid;
  logic [CTX_W-1:0]     md_id;
  logic [FPAGE_W-1:0]   md_page;
  logic                 md_error;

  logic [ADDR_W-1:0]    l1_base;
  logic                 merge_ask;
  logic [PAGE_W-1:0]    merge_ask_page;
  logic                 frame_ask;
  logic [FRAME_W-1:0]   frame_ask_number;

  logic                 r_valid;
  logic [AXI_ID_W-1:0]  r_id;
  logic [1:0]           r_resp;
  logic [AXI_DATA_W-1:0] r_data;
  logic                 b_valid;
  logic [AXI_ID_W-1:0]  b_id;
  logic [1:0]           b_resp;

  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      in_valid   <= 1'b0;
      in_record  <= 1'b0;
      in_echo    <= 1'b0;
      up_back    <= 1'b0;
      cpl_back   <= 1'b0;
      merge_back <= 1'b0;
      md_valid   <= 1'b0;
      merge_ask  <= 1'b0;
      frame_ask  <= 1'b0;
      r_valid    <= 1'b0;
      b_valid    <= 1'b0;
    end
    else begin
      in_valid   <= miss_valid;
      in_record  <= miss_valid & (miss_kind == REC_MISS || miss_kind == REC_MISSLM ||
                                  miss_kind == REC_CHANGE || miss_kind == REC_WAIT);
      in_echo    <= miss_valid & (miss_kind == REC_ECHO);
      up_back    <= up_credit;
      cpl_back   <= cpl_credit;
      merge_back <= merge_credit;
      md_valid   <= mdone_valid;
      merge_ask  <= cfg_merge_valid;
      frame_ask  <= frame_valid;
      r_valid    <= dram_rvalid & dram_rready;
      b_valid    <= dram_bvalid & dram_bready;
    end

  always_ff @(posedge clk) begin
    in_bank          <= miss_bank;
    in_kind          <= miss_kind;
    in_tag           <= miss_tag;
    in_page          <= miss_page;
    in_line          <= miss_line;
    in_write         <= miss_write;
    in_way           <= miss_way;
    in_hit           <= miss_hit;
    in_ok            <= miss_ok;
    in_alloc         <= miss_alloc;
    in_wseq          <= miss_wseq;
    in_seq           <= miss_seq;
    in_scrub         <= miss_scrub;
    in_ctx           <= miss_ctx;
    md_id            <= mdone_id;
    md_page          <= mdone_flash_page;
    md_error         <= mdone_error;
    l1_base          <= cfg_l1_base;
    merge_ask_page   <= cfg_merge_page;
    frame_ask_number <= frame_number;
    r_id             <= dram_rid;
    r_resp           <= dram_rresp;
    r_data           <= dram_rdata;
    b_id             <= dram_bid;
    b_resp           <= dram_bresp;
  end

  // both response channels are always taken once out of reset
  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      dram_rready <= 1'b0;
      dram_bready <= 1'b0;
      stat_ready  <= 1'b0;
    end
    else begin
      dram_rready <= 1'b1;
      dram_bready <= 1'b1;
      stat_ready  <= 1'b1;
    end

  // ------------------------------------------------------------------
  // Arrival
  // ------------------------------------------------------------------

  logic        in_miss;
  logic        in_exposed;
  logic [63:0] in_word;

  // Records and echoes are told apart before the edge register, because the
  // record flag reaches every page compare in the queue.
  assign in_miss = in_kind == REC_MISS || in_kind == REC_MISSLM;

  // A record of a cached page with no pending entry behind it could be
  // overtaken by accesses that resolve from the cache once a fence lifts, so
  // each one holds the fence until its page opens.
  assign in_exposed = in_record & ~in_alloc & (in_kind != REC_WAIT) & (in_write | in_hit);

  // record word in the miss queue
  assign in_word = {1'b0, in_hit, in_bank, in_page, in_wseq, in_alloc, in_way, in_kind, in_write,
                    in_line, in_tag};

  // ------------------------------------------------------------------
  // Contexts
  // ------------------------------------------------------------------

  logic [NUM_CTX-1:0]        ctx_valid;
  logic [NUM_CTX-1:0]        ctx_opened;
  logic [PAGE_W-1:0]         ctx_page [NUM_CTX];
  logic [BANK_W-1:0]         ctx_bank [NUM_CTX];
  logic [NUM_CTX-1:0]        ctx_listed;
  logic [5:0]                ctx_head [NUM_CTX];
  logic [5:0]                ctx_tail [NUM_CTX];
  logic [NUM_CTX-1:0]        ctx_exposed;
  logic [NUM_CTX-1:0]        ctx_frame_held;
  logic [NUM_CTX-1:0]        ctx_keep;
  logic [NUM_CTX-1:0]        ctx_merging;
  logic [NUM_CTX-1:0]        ctx_retired;
  logic [NUM_CTX-1:0]        ctx_write_failed;
  logic [NUM_CTX-1:0]        ctx_entry;
  logic [NUM_CTX-1:0]        ctx_back_pending;
  logic [NUM_CTX-1:0]        ctx_back_ask;
  logic                      back_done;
  logic [1:0]                ctx_step [NUM_CTX];
  logic [2:0]                ctx_lane [NUM_CTX];
  logic [NUM_CTX-1:0]        ctx_error;
  logic [NUM_CTX-1:0]        ctx_mapped;
  logic [NUM_CTX-1:0]        ctx_split;
  logic [FPAGE_W-1:0]        ctx_fpage [NUM_CTX];
  logic [FPAGE_W-1:0]        ctx_old_fpage [NUM_CTX];
  logic [23:0]               ctx_l2_base [NUM_CTX];
  logic [21:0]               ctx_lm_base [NUM_CTX];
  logic [LINES-1:0]          ctx_map [NUM_CTX];
  logic [FRAME_W-1:0]        ctx_frame [NUM_CTX];
  logic [RSEQ_W-1:0]         ctx_seq [NUM_CTX];
  logic [WSEQ_W-1:0]         ctx_last_wseq [NUM_CTX];
  logic [NUM_CTX-1:0]        ctx_open_hit;
  logic [NUM_CTX-1:0]        ctx_open_way;
  logic [NUM_CTX-1:0]        ctx_fill_valid;
  logic [NUM_CTX-1:0]        ctx_fill_way;
  logic [NUM_CTX-1:0]        ctx_lm_stale;

  logic [NUM_CTX-1:0]        req_examine;
  logic [NUM_CTX-1:0]        req_read;
  logic [NUM_CTX-1:0]        req_write;
  logic [NUM_CTX-1:0]        req_open;
  logic [NUM_CTX-1:0]        req_mopen;
  logic [NUM_CTX-1:0]        req_commit;
  logic [NUM_CTX-1:0]        req_mcommit;
  logic [NUM_CTX-1:0]        req_retire;
  logic [NUM_CTX-1:0]        req_drain;
  logic [NUM_CTX-1:0]        req_command;
  logic [NUM_CTX-1:0]        req_release;
  logic [NUM_CTX-1:0]        req_pop;
  logic [NUM_CTX-1:0]        req_push;

  // queue side
  logic [NUM_CTX-1:0]        link;
  logic [5:0]                link_slot;
  logic [NUM_CTX-1:0]        start;
  logic [PAGE_W-1:0]         start_page;
  logic [BANK_W-1:0]         start_bank;
  logic                      start_listed;
  logic [5:0]                start_head;
  logic [5:0]                start_tail;
  logic                      start_fill;
  logic                      start_fill_way;
  logic                      start_entry;
  logic                      start_exposed;
  logic                      start_merge;
  logic                      merge_refused;
  logic [NUM_BANKS-1:0]      wait_exposed;

  // action pipeline side
  logic [REQ_W-1:0]          grant;
  logic [REQ_W-1:0]          done;
  logic                      x_examine;
  logic                      x_read;
  logic                      x_write;
  logic                      x_open;
  logic                      x_mopen;
  logic                      x_commit;
  logic                      x_mcommit;
  logic                      x_retire;
  logic                      x_drain;
  logic                      x_command;
  logic                      x_release;
  logic                      x_pop;
  logic                      x_push;
  logic                      x_complete;
  logic [5:0]                x_next;
  logic                      x_counted;
  logic [WSEQ_W-1:0]         x_wseq;
  logic                      x_change;
  logic [LINES-1:0]          x_map_new;
  logic [2:0]                x_lane;
  logic [1:0]                commit_ways;
  logic [FRAME_W-1:0]        pop_frame;
  logic [FRAME_W-1:0]        xs_pop_frame;
  logic [NUM_CTX-1:0]        pop_free;

  // responses
  logic [NUM_CTX-1:0]        read_done;
  logic [L1_W-1:0]           read_l1;
  logic [PE_W-1:0]           read_pe;
  logic [LINES+FRAME_W-1:0]  read_lm;
  logic [NUM_CTX-1:0]        write_done;
  logic [NUM_CTX-1:0]        echo;
  logic [NUM_BANKS-1:0]      bank_retired;

  // merge request waiting for the merge context
  logic                      merge_wait;
  logic [PAGE_W-1:0]         merge_wait_page;
  logic                      merge_room;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx
    rme_walk_ctx #(
      .MERGE (c == MERGE_CTX)
    ) u_ctx (
      .clk            (clk),
      .rst_n          (walk_rst_n),
      .start          (start[c]),
      .start_page     (start_page),
      .start_bank     (start_bank),
      .start_listed   (start_listed),
      .start_head     (start_head),
      .start_tail     (start_tail),
      .start_fill     (start_fill),
      .start_fill_way (start_fill_way),
      .start_entry    (start_entry),
      .start_exposed  (start_exposed),
      .start_merge    (start_merge),
      .link           (link[c]),
      .link_slot      (link_slot),
      .link_miss      (in_miss),
      .link_way       (in_way),
      .link_alloc     (in_alloc),
      .link_exposed   (in_exposed),
      .echo           (echo[c]),
      .echo_ok        (in_ok),
      .echo_hit       (in_hit),
      .echo_way       (in_way),
      .echo_new       (in_alloc),
      .echo_seq       (in_seq),
      .echo_wseq      (in_wseq),
      .read_done      (read_done[c]),
      .read_error     (r_resp != AXI_OKAY),
      .read_l1        (read_l1),
      .read_pe        (read_pe),
      .read_lm        (read_lm),
      .write_done     (write_done[c]),
      .write_error    (b_resp != AXI_OKAY),
      .mdone          (md_valid && md_id == CTX_W'(c)),
      .mdone_error    (md_error),
      .mdone_page     (md_page),
      .bank_retired   (bank_retired[ctx_bank[c]]),
      .starved        (~pop_free[c]),
      .back_done      (back_done && c == MERGE_CTX),
      .grant          (grant[c]),
      .done           (done[c]),
      .x_examine      (x_examine),
      .x_read         (x_read),
      .x_write        (x_write),
      .x_open         (x_open),
      .x_mopen        (x_mopen),
      .x_commit       (x_commit),
      .x_mcommit      (x_mcommit),
      .x_retire       (x_retire),
      .x_drain        (x_drain),
      .x_command      (x_command),
      .x_release      (x_release),
      .x_pop          (x_pop),
      .x_push         (x_push),
      .x_complete     (x_complete),
      .x_next         (x_next),
      .x_counted      (x_counted),
      .x_wseq         (x_wseq),
      .x_change       (x_change),
      .x_map          (x_map_new),
      .x_lane         (x_lane),
      .x_way_valid    (commit_ways != 2'b00),
      .x_way          (commit_ways[1]),
      .x_frame        (xs_pop_frame),
      .req_examine    (req_examine[c]),
      .req_read       (req_read[c]),
      .req_write      (req_write[c]),
      .req_open       (req_open[c]),
      .req_mopen      (req_mopen[c]),
      .req_commit     (req_commit[c]),
      .req_mcommit    (req_mcommit[c]),
      .req_retire     (req_retire[c]),
      .req_drain      (req_drain[c]),
      .req_command    (req_command[c]),
      .req_release    (req_release[c]),
      .req_pop        (req_pop[c]),
      .req_push       (req_push[c]),
      .valid          (ctx_valid[c]),
      .opened         (ctx_opened[c]),
      .page           (ctx_page[c]),
      .bank           (ctx_bank[c]),
      .listed         (ctx_listed[c]),
      .head           (ctx_head[c]),
      .tail           (ctx_tail[c]),
      .exposed        (ctx_exposed[c]),
      .frame_held     (ctx_frame_held[c]),
      .keep           (ctx_keep[c]),
      .merging        (ctx_merging[c]),
      .retired        (ctx_retired[c]),
      .write_failed   (ctx_write_failed[c]),
      .entry          (ctx_entry[c]),
      .back_pending   (ctx_back_pending[c]),
      .back_ask       (ctx_back_ask[c]),
      .step           (ctx_step[c]),
      .lane           (ctx_lane[c]),
      .error          (ctx_error[c]),
      .mapped         (ctx_mapped[c]),
      .split          (ctx_split[c]),
      .fpage          (ctx_fpage[c]),
      .old_fpage      (ctx_old_fpage[c]),
      .l2_base        (ctx_l2_base[c]),
      .lm_base        (ctx_lm_base[c]),
      .map            (ctx_map[c]),
      .frame          (ctx_frame[c]),
      .seq            (ctx_seq[c]),
      .last_wseq      (ctx_last_wseq[c]),
      .open_hit       (ctx_open_hit[c]),
      .open_way       (ctx_open_way[c]),
      .fill_valid     (ctx_fill_valid[c]),
      .fill_way       (ctx_fill_way[c]),
      .lm_stale       (ctx_lm_stale[c])
    );
  end

  // ------------------------------------------------------------------
  // Miss queue
  // ------------------------------------------------------------------

  logic [NUM_CTX*PAGE_W-1:0] ctx_page_flat;
  logic [NUM_CTX*6-1:0]      ctx_tail_flat;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_flat
    assign ctx_page_flat[c*PAGE_W +: PAGE_W] = ctx_page[c];
    assign ctx_tail_flat[c*6 +: 6]           = ctx_tail[c];
  end

  logic             queue_read;
  logic [5:0]       queue_read_slot;
  logic [63:0]      queue_record;
  logic             queue_free;
  logic [5:0]       queue_free_slot;

  rme_walk_queue u_queue (
    .clk            (clk),
    .rst_n          (walk_rst_n),
    .in_valid       (in_record),
    .in_record      (in_word),
    .in_page        (in_page),
    .in_bank        (in_bank),
    .in_miss        (in_miss),
    .in_way         (in_way),
    .in_alloc       (in_alloc),
    .in_exposed     (in_exposed),
    .ctx_valid      (ctx_valid),
    .ctx_page       (ctx_page_flat),
    .ctx_listed     (ctx_listed),
    .ctx_tail       (ctx_tail_flat),
    .link           (link),
    .link_slot      (link_slot),
    .start          (start),
    .start_page     (start_page),
    .start_bank     (start_bank),
    .start_listed   (start_listed),
    .start_head     (start_head),
    .start_tail     (start_tail),
    .start_fill     (start_fill),
    .start_fill_way (start_fill_way),
    .start_entry    (start_entry),
    .start_exposed  (start_exposed),
    .start_merge    (start_merge),
    .merge_valid    (merge_wait),
    .merge_refused  (merge_refused),
    .merge_page     (merge_wait_page),
    .back_pending   (ctx_back_pending[MERGE_CTX]),
    .back_ask       (ctx_back_ask[MERGE_CTX]),
    .back_head      (ctx_head[MERGE_CTX]),
    .back_fill      (ctx_fill_valid[MERGE_CTX]),
    .back_fill_way  (ctx_fill_way[MERGE_CTX]),
    .back_entry     (ctx_entry[MERGE_CTX]),
    .back_exposed   (ctx_exposed[MERGE_CTX]),
    .back_done      (back_done),
    .read_en        (queue_read),
    .read_slot      (queue_read_slot),
    .read_record    (queue_record),
    .free_en        (queue_free),
    .free_slot      (queue_free_slot),
    .free_next      (x_next),
    .room           (miss_room),
    .exposed_banks  (wait_exposed)
  );

  // ------------------------------------------------------------------
  // Merge requests and frame pushes from control
  // ------------------------------------------------------------------

  // A merge request is answered when it starts, and refused at once while the
  // merge context is busy or when another context owns its page. A request
  // that waited behind such an owner could hold the merge path for good, since
  // the owner may itself wait for the frame that only a merge returns.
  logic merge_take;

  assign merge_take = merge_ask & ~merge_wait & ~ctx_valid[MERGE_CTX];

  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      merge_wait      <= 1'b0;
      stat_merge_done <= 1'b0;
      stat_merge_ok   <= 1'b0;
    end
    else begin
      stat_merge_done <= (merge_ask & ~merge_take) | start_merge | merge_refused;
      stat_merge_ok   <= start_merge;
      if (merge_take)
        merge_wait <= 1'b1;
      else if (start_merge || merge_refused)
        merge_wait <= 1'b0;
    end

  always_ff @(posedge clk)
    if (merge_take)
      merge_wait_page <= merge_ask_page;

  logic [4:0]         frames_outside;
  logic               frame_back;
  logic [FRAME_W-1:0] frame_back_number;
  logic               frame_pop;
  logic [5:0]         frame_count;
  logic               one_left;
  logic               pop_in_flight;

  // The merge's frame counts once, tied to the merge until its done and held
  // by the context from then until it goes back to the list.
  always_comb begin
    frames_outside = 5'(pop_in_flight) + 5'(ctx_merging[MERGE_CTX] && !ctx_frame_held[MERGE_CTX]);
    for (int c = 0; c < NUM_CTX; c++)
      frames_outside += 5'(ctx_frame_held[c]);
  end

  rme_walk_frames u_frames (
    .clk         (clk),
    .rst_n       (walk_rst_n),
    .pop         (frame_pop),
    .pop_frame   (pop_frame),
    .back        (frame_back),
    .back_frame  (frame_back_number),
    .push        (frame_ask),
    .push_frame  (frame_ask_number),
    .outside     (frames_outside),
    .push_done   (stat_frame_done),
    .push_ok     (stat_frame_ok),
    .return_room (merge_room),
    .count       (frame_count),
    .one_left    (one_left)
  );

  assign stat_frames = frame_count;

  // ------------------------------------------------------------------
  // Fence and scrub bookkeeping
  // ------------------------------------------------------------------

  // A change that found no room (REC_CHANGE without rs_alloc) fences its
  // bank, and every write that the fence then turns from a hit into a miss
  // arrives as REC_MISS with rs_hit. The bank counts those writes, and
  // PT_UNFENCE carries our count in up_wseq, so the bank keeps its fence
  // while such a write is still on its way here.
  logic [NUM_BANKS-1:0] fenced;
  logic [WSEQ_W-1:0]    fenced_writes [NUM_BANKS];
  logic [WSEQ_W-1:0]    unfence_count [NUM_BANKS];
  logic [NUM_BANKS-1:0] unfence_wait;
  logic [NUM_BANKS-1:0] exposed_open;
  logic [NUM_BANKS-1:0] unfence_due;
  logic [NUM_BANKS-1:0] unfence_sent;
  logic                 in_fence;
  logic                 in_fenced_write;

  assign in_fence        = in_valid & (((in_kind == REC_CHANGE) & ~in_alloc) | ((in_kind == REC_MISS) & in_hit));
  assign in_fenced_write = in_valid & (in_kind == REC_MISS) & in_hit;

  always_comb begin
    exposed_open = wait_exposed;
    for (int c = 0; c < NUM_CTX; c++)
      if (ctx_valid[c] && ctx_exposed[c])
        exposed_open[ctx_bank[c]] = 1'b1;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fence
    logic here;
    logic echo_here;
    logic lifted;

    assign here      = in_bank == BANK_W'(b);
    assign echo_here = in_echo & (in_ctx == UNFENCE_CTX) & here;
    assign lifted    = echo_here & in_ok;

    // registered, so a record that arrives in this cycle also holds it back
    always_ff @(posedge clk)
      if (!walk_rst_n)
        unfence_due[b] <= 1'b0;
      else
        unfence_due[b] <= fenced[b] & ~unfence_wait[b] & ~unfence_sent[b] & ~exposed_open[b] &
                          ~(in_exposed & here);

    always_ff @(posedge clk)
      if (!walk_rst_n) begin
        fenced[b]        <= 1'b0;
        fenced_writes[b] <= '0;
        unfence_wait[b]  <= 1'b0;
      end
      else begin
        if (in_fence && here)
          fenced[b] <= 1'b1;
        else if (lifted)
          fenced[b] <= 1'b0;
        fenced_writes[b] <= fenced_writes[b] + WSEQ_W'(in_fenced_write & here) -
                            (lifted ? unfence_count[b] : '0);
        if (unfence_sent[b])
          unfence_wait[b] <= 1'b1;
        else if (echo_here)
          unfence_wait[b] <= 1'b0;
      end

    always_ff @(posedge clk)
      if (unfence_sent[b])
        unfence_count[b] <= fenced_writes[b];
  end

  // Words with errors are written invalid from a queue of two. Reports that
  // find it full are dropped, since the next lookup of the word reports again.
  logic [1:0]           scrub_valid;
  logic [PAGE_W-1:0]    scrub_page [2];
  logic [BANK_W-1:0]    scrub_bank [2];
  logic [2:0]           scrub_bits [2];
  logic                 scrub_push;
  logic                 scrub_pop;

  assign scrub_push = in_valid & (in_scrub != 3'b000) & ~scrub_valid[1];

  always_ff @(posedge clk)
    if (!walk_rst_n)
      scrub_valid <= '0;
    else if (scrub_pop)
      scrub_valid <= {1'b0, scrub_valid[1]} | (scrub_push ? (scrub_valid[1] ? 2'b10 : 2'b01) : 2'b00);
    else if (scrub_push)
      scrub_valid <= scrub_valid[0] ? 2'b11 : 2'b01;

  always_ff @(posedge clk) begin
    if (scrub_pop) begin
      scrub_page[0] <= scrub_page[1];
      scrub_bank[0] <= scrub_bank[1];
      scrub_bits[0] <= scrub_bits[1];
    end
    if (scrub_push && (scrub_pop ? !scrub_valid[1] : !scrub_valid[0])) begin
      scrub_page[0] <= in_page;
      scrub_bank[0] <= in_bank;
      scrub_bits[0] <= in_scrub;
    end
    else if (scrub_push) begin
      scrub_page[1] <= in_page;
      scrub_bank[1] <= in_bank;
      scrub_bits[1] <= in_scrub;
    end
  end

  // ------------------------------------------------------------------
  // Responses to the contexts
  // ------------------------------------------------------------------

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_route
    assign echo[c]       = in_echo & (in_ctx == CTX_W'(c));
    assign read_done[c]  = r_valid & (r_id == AXI_ID_W'(c));
    assign write_done[c] = b_valid & (b_id == AXI_ID_W'(c));
  end

  // the record sits in the lane of its address
  logic [2:0] r_lane;

  always_comb begin
    r_lane = '0;
    for (int c = 0; c < NUM_CTX; c++)
      if (r_id == AXI_ID_W'(c))
        r_lane = ctx_lane[c];
  end

  assign read_l1 = r_data[r_lane[2:1]*64 +: 64];
  assign read_pe = r_data[r_lane*32 +: 32];
  assign read_lm = r_data[r_lane[2]*128 +: LINES+FRAME_W];

  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      bank_retired    <= '0;
      stat_read_error <= 1'b0;
      stat_write_fail <= 1'b0;
    end
    else begin
      bank_retired <= '0;
      for (int c = 0; c < NUM_CTX; c++)
        if (ctx_retired[c])
          bank_retired[ctx_bank[c]] <= 1'b1;
      stat_read_error <= r_valid & (r_resp != AXI_OKAY);
      stat_write_fail <= |ctx_write_failed;
    end

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CTX; c++)
      if (ctx_write_failed[c])
        stat_fail_page <= ctx_page[c];

  // ------------------------------------------------------------------
  // Action pipeline with select (S), read (D) and execute (X) stages
  // ------------------------------------------------------------------

  logic [1:0]            up_count;
  logic [2:0]            cpl_count;
  logic [1:0]            merge_count;

  logic [REQ_W-1:0]      d_grant;
  logic [CTX_W-1:0]      d_index;
  logic                  d_examine, d_read, d_write, d_open, d_mopen, d_commit, d_mcommit;
  logic                  d_retire, d_drain, d_command, d_release, d_pop, d_push, d_engine;

  logic [REQ_W-1:0]      x_grant;
  logic [CTX_W-1:0]      x_index;
  logic                  x_engine;

  // selection
  logic                  up_free;
  logic                  cpl_free;
  logic                  cpl_clear;
  logic                  merge_free;
  logic                  ar_free;
  logic                  aw_free;
  logic                  engine_due;
  logic [NUM_CTX-1:0]    closing;
  logic                  cpl_hold;
  logic                  drain_lock;
  logic [NUM_CTX-1:0]    drain_owner;
  logic [NUM_CTX-1:0]    up_open;
  logic [REQ_W-1:0]      eligible;
  logic [REQ_W-1:0]      above;
  logic [REQ_W-1:0]      first_above;
  logic [REQ_W-1:0]      first_any;

  assign up_free    = up_count != '0;
  assign cpl_free   = cpl_count != '0;
  assign cpl_clear  = cpl_count == 3'(CPL_CREDITS);
  assign merge_free = merge_count != '0;
  assign ar_free    = ~dram_arvalid & ~d_read & ~x_read;
  assign aw_free    = ~dram_awvalid & ~dram_wvalid & ~d_write & ~x_write;

  // The merge context never takes a frame from the list: a page that it
  // would have to split goes back to the miss queue. A frame that a merge
  // returns is free for every context once the merge context closes.
  assign pop_free      = {NUM_CTX{one_left}};
  assign engine_due    = (|unfence_due | scrub_valid[0]) & ~d_engine & ~x_engine;
  assign pop_in_flight = d_pop | x_pop;

  // A drain locks the update port until its owner's commit or retire is
  // granted, since the top reopens admission at the next update.
  assign closing = req_commit | req_mcommit | req_retire;

  always_ff @(posedge clk)
    if (!walk_rst_n)
      drain_lock <= 1'b0;
    else if (|(grant[NUM_CTX-1:0] & req_drain))
      drain_lock <= 1'b1;
    else if (|(grant[NUM_CTX-1:0] & drain_owner & closing))
      drain_lock <= 1'b0;

  always_ff @(posedge clk)
    if (|(grant[NUM_CTX-1:0] & req_drain))
      drain_owner <= grant[NUM_CTX-1:0];

  assign up_open = drain_lock ? drain_owner : '1;

  // Commits and retirements need every completion taken, so new
  // completions hold back while one of them waits.
  assign cpl_hold = |(closing & up_open);

  // A merge brings back a frame that the list never counted, so the merge
  // context keeps it until the list has room rather than overrun the ring.

  assign eligible[NUM_CTX-1:0] = (req_examine & {NUM_CTX{cpl_free & ~cpl_hold}}) |
                                 (req_read & {NUM_CTX{ar_free}}) |
                                 (req_write & {NUM_CTX{aw_free}}) |
                                 ((req_open | req_mopen | req_drain) & {NUM_CTX{up_free & ~drain_lock}}) |
                                 (closing & up_open & {NUM_CTX{up_free & cpl_clear}}) |
                                 ((req_command | req_release) & {NUM_CTX{merge_free}}) |
                                 (req_pop & pop_free) |
                                 (req_push & {merge_room, {(NUM_CTX-1){1'b1}}});
  assign eligible[ENGINE] = engine_due & up_free & ~drain_lock;

  // round robin from the requester after the last grant
  assign first_above = (eligible & above) & ~((eligible & above) - REQ_W'(1));
  assign first_any   = eligible & ~(eligible - REQ_W'(1));
  assign grant       = (|(eligible & above)) ? first_above : first_any;

  always_ff @(posedge clk)
    if (!walk_rst_n)
      above <= '1;
    else if (|grant)
      above <= ~((grant << 1) - REQ_W'(1));

  // granted action
  logic             g_examine, g_read, g_write, g_open, g_mopen, g_commit, g_mcommit;
  logic             g_retire, g_drain, g_command, g_release, g_pop, g_push, g_engine;
  logic [CTX_W-1:0] g_index;
  logic [5:0]       g_head;

  assign g_examine = |(grant[NUM_CTX-1:0] & req_examine);
  assign g_read    = |(grant[NUM_CTX-1:0] & req_read);
  assign g_write   = |(grant[NUM_CTX-1:0] & req_write);
  assign g_open    = |(grant[NUM_CTX-1:0] & req_open);
  assign g_mopen   = |(grant[NUM_CTX-1:0] & req_mopen);
  assign g_commit  = |(grant[NUM_CTX-1:0] & req_commit);
  assign g_mcommit = |(grant[NUM_CTX-1:0] & req_mcommit);
  assign g_retire  = |(grant[NUM_CTX-1:0] & req_retire);
  assign g_drain   = |(grant[NUM_CTX-1:0] & req_drain);
  assign g_command = |(grant[NUM_CTX-1:0] & req_command);
  assign g_release = |(grant[NUM_CTX-1:0] & req_release);
  assign g_pop     = |(grant[NUM_CTX-1:0] & req_pop);
  assign g_push    = |(grant[NUM_CTX-1:0] & req_push);
  assign g_engine  = grant[ENGINE];

  always_comb begin
    g_index = '0;
    g_head  = '0;
    for (int c = 0; c < NUM_CTX; c++)
      if (grant[c]) begin
        g_index = g_index | CTX_W'(c);
        g_head  = g_head | ctx_head[c];
      end
  end

  assign queue_read      = g_examine;
  assign queue_read_slot = g_head;
  assign frame_pop       = g_pop;

  // credits, taken at selection
  logic up_take;
  logic up_unused;
  logic cpl_unused;

  assign up_take = g_open | g_mopen | g_commit | g_mcommit | g_retire | g_drain | g_engine;

  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      up_count    <= 2'(UP_CREDITS);
      cpl_count   <= 3'(CPL_CREDITS);
      merge_count <= 2'(MERGE_CREDITS);
    end
    else begin
      up_count    <= up_count - 2'(up_take) + 2'(up_back) + 2'(up_unused);
      cpl_count   <= cpl_count - 3'(g_examine) + 3'(cpl_back) + 3'(cpl_unused);
      merge_count <= merge_count - 2'(g_command | g_release) + 2'(merge_back);
    end

  // D stage, record and context fields
  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      d_grant   <= '0;
      d_examine <= 1'b0;
      d_read    <= 1'b0;
      d_write   <= 1'b0;
      d_open    <= 1'b0;
      d_mopen   <= 1'b0;
      d_commit  <= 1'b0;
      d_mcommit <= 1'b0;
      d_retire  <= 1'b0;
      d_drain   <= 1'b0;
      d_command <= 1'b0;
      d_release <= 1'b0;
      d_pop     <= 1'b0;
      d_push    <= 1'b0;
      d_engine  <= 1'b0;
    end
    else begin
      d_grant   <= grant;
      d_examine <= g_examine;
      d_read    <= g_read;
      d_write   <= g_write;
      d_open    <= g_open;
      d_mopen   <= g_mopen;
      d_commit  <= g_commit;
      d_mcommit <= g_mcommit;
      d_retire  <= g_retire;
      d_drain   <= g_drain;
      d_command <= g_command;
      d_release <= g_release;
      d_pop     <= g_pop;
      d_push    <= g_push;
      d_engine  <= g_engine;
    end

  always_ff @(posedge clk)
    d_index <= g_index;

  logic [PAGE_W-1:0]  d_page;
  logic [BANK_W-1:0]  d_bank;
  logic [1:0]         d_step;
  logic               d_error;
  logic               d_mapped;
  logic               d_split;
  logic               d_opened;
  logic [FPAGE_W-1:0] d_fpage;
  logic [FPAGE_W-1:0] d_old_fpage;
  logic [23:0]        d_l2_base;
  logic [21:0]        d_lm_base;
  logic [LINES-1:0]   d_map;
  logic [FRAME_W-1:0] d_frame;
  logic [RSEQ_W-1:0]  d_seq;
  logic [WSEQ_W-1:0]  d_last_wseq;
  logic               d_open_hit;
  logic               d_open_way;
  logic               d_fill_valid;
  logic               d_fill_way;
  logic               d_frame_held;
  logic               d_lm_stale;
  logic [5:0]         d_head;

  always_comb begin
    d_page      = '0;
    d_bank      = '0;
    d_step      = '0;
    d_error     = 1'b0;
    d_mapped    = 1'b0;
    d_split     = 1'b0;
    d_opened    = 1'b0;
    d_fpage     = '0;
    d_old_fpage = '0;
    d_l2_base   = '0;
    d_lm_base   = '0;
    d_map       = '0;
    d_frame     = '0;
    d_seq       = '0;
    d_last_wseq = '0;
    d_open_hit  = 1'b0;
    d_open_way  = 1'b0;
    d_fill_valid = 1'b0;
    d_fill_way  = 1'b0;
    d_frame_held = 1'b0;
    d_lm_stale  = 1'b0;
    d_head      = '0;
    for (int c = 0; c < NUM_CTX; c++)
      if (d_grant[c]) begin
        d_page      = d_page | ctx_page[c];
        d_bank      = d_bank | ctx_bank[c];
        d_step      = d_step | ctx_step[c];
        d_error     = d_error | ctx_error[c];
        d_mapped    = d_mapped | ctx_mapped[c];
        d_split     = d_split | ctx_split[c];
        d_opened    = d_opened | ctx_opened[c];
        d_fpage     = d_fpage | ctx_fpage[c];
        d_l2_base   = d_l2_base | ctx_l2_base[c];
        d_lm_base   = d_lm_base | ctx_lm_base[c];
        d_map       = d_map | ctx_map[c];
        d_frame     = d_frame | ctx_frame[c];
        d_seq       = d_seq | ctx_seq[c];
        d_last_wseq = d_last_wseq | ctx_last_wseq[c];
        d_open_hit  = d_open_hit | ctx_open_hit[c];
        d_open_way  = d_open_way | ctx_open_way[c];
        d_fill_valid = d_fill_valid | ctx_fill_valid[c];
        d_fill_way  = d_fill_way | ctx_fill_way[c];
        d_frame_held = d_frame_held | ctx_frame_held[c];
        d_lm_stale  = d_lm_stale | ctx_lm_stale[c];
        d_head      = d_head | ctx_head[c];
      end
    if (d_grant[MERGE_CTX])
      d_old_fpage = ctx_old_fpage[MERGE_CTX];
  end

  // record fields
  logic [TAG_W-1:0]  rec_tag;
  logic [LINE_W-1:0] rec_line;
  logic              rec_write;
  logic [2:0]        rec_kind;
  logic              rec_alloc;
  logic [WSEQ_W-1:0] rec_wseq;

  assign {rec_wseq, rec_alloc} = {queue_record[31:24], queue_record[23]};
  assign rec_kind  = queue_record[21:19];
  assign rec_write = queue_record[18];
  assign rec_line  = queue_record[17:12];
  assign rec_tag   = queue_record[11:0];

  logic [PAGE_W-1:0]  xs_page;
  logic [BANK_W-1:0]  xs_bank;
  logic [1:0]         xs_step;
  logic               xs_error;
  logic               xs_mapped;
  logic               xs_split;
  logic               xs_opened;
  logic [FPAGE_W-1:0] xs_fpage;
  logic [FPAGE_W-1:0] xs_old_fpage;
  logic [23:0]        xs_l2_base;
  logic [21:0]        xs_lm_base;
  logic [LINES-1:0]   xs_map;
  logic [FRAME_W-1:0] xs_frame;
  logic [RSEQ_W-1:0]  xs_seq;
  logic [WSEQ_W-1:0]  xs_last_wseq;
  logic               xs_open_hit;
  logic               xs_open_way;
  logic               xs_fill_valid;
  logic               xs_fill_way;
  logic               xs_frame_held;
  logic               xs_lm_stale;
  logic [5:0]         xs_head;
  logic [TAG_W-1:0]   xs_tag;
  logic [LINE_W-1:0]  xs_line;
  logic               xs_write;
  logic               xs_counted;
  logic [WSEQ_W-1:0]  xs_wseq;
  logic               xs_in_frame;

  always_ff @(posedge clk) begin
    xs_page      <= d_page;
    xs_bank      <= d_bank;
    xs_step      <= d_step;
    xs_error     <= d_error;
    xs_mapped    <= d_mapped;
    xs_split     <= d_split;
    xs_opened    <= d_opened;
    xs_fpage     <= d_fpage;
    xs_old_fpage <= d_old_fpage;
    xs_l2_base   <= d_l2_base;
    xs_lm_base   <= d_lm_base;
    xs_map       <= d_map;
    xs_frame     <= d_frame;
    xs_seq       <= d_seq;
    xs_last_wseq <= d_last_wseq;
    xs_open_hit  <= d_open_hit;
    xs_open_way  <= d_open_way;
    xs_fill_valid <= d_fill_valid;
    xs_fill_way  <= d_fill_way;
    xs_frame_held <= d_frame_held;
    xs_lm_stale  <= d_lm_stale;
    xs_head      <= d_head;
    xs_tag       <= rec_tag;
    xs_line      <= rec_line;
    xs_write     <= rec_write;
    xs_counted   <= (rec_kind == REC_WAIT) | rec_alloc;
    xs_wseq      <= rec_wseq;
    xs_in_frame  <= d_split & d_map[rec_line];
    xs_pop_frame <= pop_frame;
    x_index      <= d_index;
  end

  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      x_grant   <= '0;
      x_examine <= 1'b0;
      x_read    <= 1'b0;
      x_write   <= 1'b0;
      x_open    <= 1'b0;
      x_mopen   <= 1'b0;
      x_commit  <= 1'b0;
      x_mcommit <= 1'b0;
      x_retire  <= 1'b0;
      x_drain   <= 1'b0;
      x_command <= 1'b0;
      x_release <= 1'b0;
      x_pop     <= 1'b0;
      x_push    <= 1'b0;
      x_engine  <= 1'b0;
    end
    else begin
      x_grant   <= d_grant;
      x_examine <= d_examine;
      x_read    <= d_read;
      x_write   <= d_write;
      x_open    <= d_open;
      x_mopen   <= d_mopen;
      x_commit  <= d_commit;
      x_mcommit <= d_mcommit;
      x_retire  <= d_retire;
      x_drain   <= d_drain;
      x_command <= d_command;
      x_release <= d_release;
      x_pop     <= d_pop;
      x_push    <= d_push;
      x_engine  <= d_engine;
    end

  assign done = x_grant;

  // X stage, head record
  logic               x_changes;
  logic [DADDR_W-1:0] x_flash_line;
  logic [DADDR_W-1:0] x_frame_line;

  assign x_changes    = xs_write & ~xs_in_frame;
  assign x_complete   = xs_error | ~xs_mapped | ~x_changes | (xs_opened & (xs_split | xs_frame_held));
  assign x_change     = ~xs_error & xs_mapped & x_changes & xs_opened & (xs_split | xs_frame_held);
  assign x_counted    = xs_counted;
  assign x_wseq       = xs_wseq;
  assign x_map_new    = xs_map | (LINES'(1) << xs_line);
  assign x_flash_line = {xs_fpage, xs_line, 6'b0};
  assign x_frame_line = {1'b0, xs_frame, xs_line, 6'b0};
  assign cpl_unused   = x_examine & ~x_complete;

  assign queue_free      = x_examine & x_complete;
  assign queue_free_slot = xs_head;

  // A record reaches this register no sooner than four cycles after it
  // arrived (store, select, read, execute), which keeps every completion
  // ECHO_TO_EXIT cycles behind its request without a counter.
  always_ff @(posedge clk)
    if (!walk_rst_n)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= x_examine & x_complete;

  always_ff @(posedge clk)
    if (x_examine) begin
      cpl_tag       <= xs_tag;
      cpl_fill      <= x_change;
      cpl_fill_addr <= x_change ? x_flash_line : '0;
      if (xs_error) begin
        cpl_status <= STATUS_ERROR;
        cpl_target <= TARGET_FLASH;
        cpl_addr   <= '0;
      end
      else if (!xs_mapped) begin
        cpl_status <= STATUS_UNMAPPED;
        cpl_target <= TARGET_FLASH;
        cpl_addr   <= '0;
      end
      else if (xs_write || xs_in_frame) begin
        cpl_status <= STATUS_OK;
        cpl_target <= TARGET_DRAM;
        cpl_addr   <= x_frame_line;
      end
      else begin
        cpl_status <= STATUS_OK;
        cpl_target <= TARGET_FLASH;
        cpl_addr   <= x_flash_line;
      end
    end

  // X stage, table reads
  logic [ADDR_W-1:0] read_addr;
  logic [2:0]        read_size;

  always_comb begin
    if (xs_step == STEP_L1) begin
      read_addr = l1_base + ADDR_W'({xs_page[PAGE_W-1:14], 3'b000});
      read_size = 3'd3;
    end
    else if (xs_step == STEP_PE) begin
      read_addr = {xs_l2_base, xs_page[13:0], 2'b00};
      read_size = 3'd2;
    end
    else begin
      read_addr = {xs_lm_base, xs_page[13:0], 4'b0000};
      read_size = 3'd4;
    end
  end

  assign x_lane = read_addr[4:2];

  always_ff @(posedge clk)
    if (!walk_rst_n)
      dram_arvalid <= 1'b0;
    else if (x_read)
      dram_arvalid <= 1'b1;
    else if (dram_arready)
      dram_arvalid <= 1'b0;

  always_ff @(posedge clk)
    if (x_read) begin
      dram_arid   <= x_index;
      dram_araddr <= read_addr;
      dram_arsize <= read_size;
    end

  assign dram_arlen   = 8'd0;
  assign dram_arburst = AXI_INCR;

  // X stage, table writes with the line-map record first
  logic [ADDR_W-1:0]  write_addr;
  logic [127:0]       write_half;
  logic [31:0]        write_strobe;
  logic [PE_W-1:0]    x_entry;

  assign x_entry = {1'b0, xs_split, xs_mapped, xs_fpage};

  always_comb begin
    if (xs_lm_stale) begin
      write_addr   = {xs_lm_base, xs_page[13:0], 4'b0000};
      write_half   = {36'b0, xs_frame, xs_map};
      write_strobe = write_addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end
    else begin
      write_addr   = {xs_l2_base, xs_page[13:0], 2'b00};
      write_half   = {4{x_entry}};
      write_strobe = 32'hF << {write_addr[4:2], 2'b00};
    end
  end

  always_ff @(posedge clk)
    if (!walk_rst_n) begin
      dram_awvalid <= 1'b0;
      dram_wvalid  <= 1'b0;
    end
    else begin
      if (x_write)
        dram_awvalid <= 1'b1;
      else if (dram_awready)
        dram_awvalid <= 1'b0;
      if (x_write)
        dram_wvalid <= 1'b1;
      else if (dram_wready)
        dram_wvalid <= 1'b0;
    end

  logic [127:0] w_half;

  always_ff @(posedge clk)
    if (x_write) begin
      dram_awid   <= x_index;
      dram_awaddr <= write_addr;
      dram_awsize <= xs_lm_stale ? 3'd4 : 3'd2;
      w_half      <= write_half;
      dram_wstrb  <= write_strobe;
    end

  assign dram_wdata   = {w_half, w_half};
  assign dram_awlen   = 8'd0;
  assign dram_awburst = AXI_INCR;
  assign dram_wlast   = 1'b1;

  // X stage, updates
  logic [NUM_BANKS-1:0] unfence_pick;
  logic [BANK_W-1:0]    unfence_bank;
  logic                 x_unfence;
  logic                 x_scrub;
  logic                 x_update;

  always_comb begin
    unfence_pick = '0;
    unfence_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--)
      if (unfence_due[b]) begin
        unfence_pick = NUM_BANKS'(1) << b;
        unfence_bank = BANK_W'(b);
      end
  end

  assign x_unfence    = x_engine & (|unfence_due);
  assign x_scrub      = x_engine & ~(|unfence_due) & scrub_valid[0];
  assign unfence_sent = x_unfence ? unfence_pick : '0;
  assign scrub_pop    = x_scrub;
  assign x_update     = x_open | x_mopen | x_commit | x_mcommit | x_retire | x_drain | x_unfence | x_scrub;
  assign up_unused    = x_engine & ~x_unfence & ~x_scrub;

  // On an open, up_seq bit 0 lets the merge context take a bank's last free
  // pending entry, so a merge can start while the walk contexts fill the table.
  logic x_merge_ctx;

  assign x_merge_ctx = x_grant[MERGE_CTX];

  // A commit writes the way that held the page at its open. With none, it
  // fills the way that a miss named, which is safe because only this context
  // writes the page into a way while it owns the page.
  always_comb begin
    commit_ways = 2'b00;
    if (x_commit || x_mcommit) begin
      if (xs_open_hit)
        commit_ways = xs_open_way ? 2'b10 : 2'b01;
      else if (x_commit && xs_fill_valid)
        commit_ways = xs_fill_way ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk)
    if (!walk_rst_n)
      up_valid <= 1'b0;
    else
      up_valid <= x_update;

  always_ff @(posedge clk)
    if (x_engine) begin
      up_ctx      <= x_unfence ? UNFENCE_CTX : SCRUB_CTX;
      up_op       <= x_unfence ? PT_UNFENCE : PT_NONE;
      up_bank     <= x_unfence ? unfence_bank : scrub_bank[0];
      up_page     <= x_unfence ? '0 : scrub_page[0];
      up_wr_pe    <= x_unfence ? 2'b00 : scrub_bits[0][1:0];
      up_wr_lm    <= ~x_unfence & scrub_bits[0][2];
      up_pe_valid <= 1'b0;
      up_lm_valid <= 1'b0;
      up_entry    <= '0;
      up_map      <= '0;
      up_frame    <= '0;
      up_seq      <= '0;
      up_wseq     <= fenced_writes[unfence_bank];
    end
    else if (x_update) begin
      up_ctx      <= x_index;
      up_bank     <= xs_bank;
      up_page     <= xs_page;
      up_entry    <= x_entry;
      up_map      <= xs_map;
      up_frame    <= xs_frame;
      up_wseq     <= xs_last_wseq;
      up_pe_valid <= 1'b1;
      up_lm_valid <= xs_split;
      if (x_open || x_mopen) begin
        up_op    <= x_open ? PT_OPEN_SPLIT : PT_OPEN_MERGE;
        up_seq   <= RSEQ_W'(x_merge_ctx);
        up_wr_pe <= 2'b00;
        up_wr_lm <= 1'b0;
      end
      else if (x_commit || x_mcommit) begin
        up_op    <= PT_COMMIT;
        up_seq   <= xs_seq;
        up_wr_pe <= commit_ways;
        up_wr_lm <= x_mcommit | ((commit_ways != 2'b00) & xs_split);
      end
      else begin
        up_op    <= x_drain ? PT_DRAIN : PT_RETIRE;
        up_seq   <= xs_seq;
        up_wr_pe <= 2'b00;
        up_wr_lm <= 1'b0;
      end
    end

  // X stage, merge commands and releases
  always_ff @(posedge clk)
    if (!walk_rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= x_command | x_release;

  always_ff @(posedge clk)
    if (x_command || x_release) begin
      merge_release    <= x_release;
      merge_id         <= x_index;
      merge_flash_page <= x_release ? xs_old_fpage : xs_fpage;
      merge_frame      <= xs_frame;
      merge_map        <= xs_map;
    end

  // X stage, frames
  assign frame_back        = x_push & ~(|(x_grant[NUM_CTX-1:0] & ctx_keep));
  assign frame_back_number = xs_frame;

endmodule
