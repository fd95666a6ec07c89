// One walk context owns one page from its first record until its pending
// entry is retired. It reads the table, opens an entry that holds back every
// access of the page, serves its records in order, and commits the mapping,
// which also fills the cache. Then it writes the table back and retires the
// entry. With MERGE set it runs a merge between that commit and the retirement.
// A merge whose page turns out mapped but not split serves nothing: it hands
// its page, with the records it took over or that joined it, back to the miss
// queue as a waiting page, since such writes need a frame and the merge
// context must never wait for one.
module rme_walk_ctx
  import rme_pkg::*;
#(
  parameter bit MERGE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // start
  input  logic                 start,
  input  logic [PAGE_W-1:0]    start_page,
  input  logic [BANK_W-1:0]    start_bank,
  input  logic                 start_listed,
  input  logic [5:0]           start_head,
  input  logic [5:0]           start_tail,
  input  logic                 start_fill,
  input  logic                 start_fill_way,
  input  logic                 start_entry,
  input  logic                 start_exposed,
  input  logic                 start_merge,

  // record appended to the list
  input  logic                 link,
  input  logic [5:0]           link_slot,
  input  logic                 link_miss,
  input  logic                 link_way,
  input  logic                 link_alloc,
  input  logic                 link_exposed,

  // echo of this context's update
  input  logic                 echo,
  input  logic                 echo_ok,
  input  logic                 echo_hit,
  input  logic                 echo_way,
  input  logic                 echo_new,
  input  logic [RSEQ_W-1:0]    echo_seq,
  input  logic [WSEQ_W-1:0]    echo_wseq,

  // table read answer, fields already taken from the lane
  input  logic                 read_done,
  input  logic                 read_error,
  input  logic [L1_W-1:0]      read_l1,
  input  logic [PE_W-1:0]      read_pe,
  input  logic [LINES+FRAME_W-1:0] read_lm,

  // table write answer
  input  logic                 write_done,
  input  logic                 write_error,

  // merge done
  input  logic                 mdone,
  input  logic                 mdone_error,
  input  logic [FPAGE_W-1:0]   mdone_page,

  input  logic                 bank_retired,
  input  logic                 starved,

  // hand-back of an unsplit page to the miss queue (MERGE only)
  input  logic                 back_done,

  // action pipeline
  input  logic                 grant,
  input  logic                 done,
  input  logic                 x_examine,
  input  logic                 x_read,
  input  logic                 x_write,
  input  logic                 x_open,
  input  logic                 x_mopen,
  input  logic                 x_commit,
  input  logic                 x_mcommit,
  input  logic                 x_retire,
  input  logic                 x_drain,
  input  logic                 x_command,
  input  logic                 x_release,
  input  logic                 x_pop,
  input  logic                 x_push,
  input  logic                 x_complete,
  input  logic [5:0]           x_next,
  input  logic                 x_counted,
  input  logic [WSEQ_W-1:0]    x_wseq,
  input  logic                 x_change,
  input  logic [LINES-1:0]     x_map,
  input  logic [2:0]           x_lane,
  input  logic                 x_way_valid,
  input  logic                 x_way,
  input  logic [FRAME_W-1:0]   x_frame,

  // requests
  output logic                 req_examine,
  output logic                 req_read,
  output logic                 req_write,
  output logic                 req_open,
  output logic                 req_mopen,
  output logic                 req_commit,
  output logic                 req_mcommit,
  output logic                 req_retire,
  output logic                 req_drain,
  output logic                 req_command,
  output logic                 req_release,
  output logic                 req_pop,
  output logic                 req_push,

  // state
  output logic                 valid,
  output logic                 opened,
  output logic [PAGE_W-1:0]    page,
  output logic [BANK_W-1:0]    bank,
  output logic                 listed,
  output logic [5:0]           head,
  output logic [5:0]           tail,
  output logic                 exposed,
  output logic                 frame_held,
  output logic                 keep,
  output logic                 merging,
  output logic                 retired,
  output logic                 write_failed,
  output logic                 entry,
  output logic                 back_pending,
  output logic                 back_ask,

  // mapping and update fields, read through the action pipeline
  output logic [1:0]           step,
  output logic [2:0]           lane,
  output logic                 error,
  output logic                 mapped,
  output logic                 split,
  output logic [FPAGE_W-1:0]   fpage,
  output logic [FPAGE_W-1:0]   old_fpage,
  output logic [23:0]          l2_base,
  output logic [21:0]          lm_base,
  output logic [LINES-1:0]     map,
  output logic [FRAME_W-1:0]   frame,
  output logic [RSEQ_W-1:0]    seq,
  output logic [WSEQ_W-1:0]    last_wseq,
  output logic                 open_hit,
  output logic                 open_way,
  output logic                 fill_valid,
  output logic                 fill_way,
  output logic                 lm_stale
);

  localparam logic [1:0] STEP_L1 = 2'd0;
  localparam logic [1:0] STEP_PE = 2'd1;
  localparam logic [1:0] STEP_LM = 2'd2;

  // update whose echo is awaited
  localparam logic [2:0] WAIT_OPEN    = 3'd1;
  localparam logic [2:0] WAIT_MOPEN   = 3'd2;
  localparam logic [2:0] WAIT_COMMIT  = 3'd3;
  localparam logic [2:0] WAIT_MCOMMIT = 3'd4;
  localparam logic [2:0] WAIT_RETIRE  = 3'd5;

  // merge steps after the open's echo
  localparam logic [2:0] M_IDLE    = 3'd0;
  localparam logic [2:0] M_COMMAND = 3'd1;
  localparam logic [2:0] M_FLASH   = 3'd2;
  localparam logic [2:0] M_COMMIT  = 3'd3;
  localparam logic [2:0] M_RELEASE = 3'd4;

  localparam int AGE_W = 3;

  logic                 busy;
  logic                 reading;
  logic                 read_wait;
  logic                 failed;
  logic                 has_entry;
  logic                 dirty;
  logic                 pe_stale;
  logic                 pe_changed;
  logic                 lm_changed;
  logic                 up_wait;
  logic [2:0]           wait_kind;
  logic                 open_retry;
  logic                 blocked;
  logic                 write_wait;
  logic                 write_pe;
  logic [1:0]           retries;
  logic [1:0]           fails;
  logic                 drain_wait;
  logic                 drained;
  logic                 batch;
  logic                 served;
  logic [5:0]           batch_end;
  logic                 merge_req;
  logic                 undecided;
  logic [2:0]           mphase;
  logic [AGE_W-1:0]     age;

  // requests
  logic hard_wait;
  logic aged;

  assign hard_wait = up_wait | write_wait | read_wait | open_retry;
  assign aged      = age >= AGE_W'(ECHO_TO_EXIT);
  assign merging     = MERGE & (merge_req | (mphase != M_IDLE));

  // A merge is undecided from its start until its page entry is read. A page
  // found mapped and not split is handed back once nothing is being read, and
  // a context with no record then closes as a quiet one.
  assign entry        = has_entry;
  assign back_pending = MERGE & undecided;
  assign back_ask     = MERGE & undecided & valid & ~reading & listed;

  // After two failed commits or retires in a row the next one waits behind
  // a drain, and the context keeps serving its records until the drain's
  // echo. A context that needs a frame and cannot get one commits without
  // it, because admission stays closed until that update enters.
  logic drain_due;
  logic drain_hold;
  logic want_commit;
  logic want_retire;

  assign drain_due  = fails[1] & ~drained;
  assign drain_hold = drain_wait | drained;

  always_comb begin
    req_examine = 1'b0;
    req_read    = 1'b0;
    req_write   = 1'b0;
    req_open    = 1'b0;
    req_mopen   = 1'b0;
    req_mcommit = 1'b0;
    req_command = 1'b0;
    req_release = 1'b0;
    req_pop     = 1'b0;
    req_push    = 1'b0;
    want_commit = 1'b0;
    want_retire = 1'b0;
    if (valid && !busy) begin
      if (reading)
        req_read = ~read_wait;
      else if (MERGE && undecided)
        ;
      else if (hard_wait)
        ;
      else if (error) begin
        if (listed)
          req_examine = 1'b1;
        else if (has_entry && !failed)
          want_retire = 1'b1;
      end
      else if (MERGE && mphase == M_COMMAND)
        req_command = aged;
      else if (MERGE && mphase == M_COMMIT)
        req_mcommit = 1'b1;
      else if (MERGE && mphase == M_RELEASE)
        req_release = aged;
      else if (MERGE && mphase == M_FLASH)
        ;
      else if (blocked && drain_hold && starved) begin
        want_commit = dirty;
        want_retire = ~dirty & has_entry;
      end
      else if (blocked)
        req_pop = 1'b1;
      else if (!opened && (listed || has_entry || merge_req))
        req_open = 1'b1;
      else if (listed && (batch || !served || drain_hold))
        req_examine = 1'b1;
      else if (dirty)
        want_commit = 1'b1;
      else if (lm_stale || pe_stale)
        req_write = 1'b1;
      else if (listed)
        req_examine = 1'b1;
      else if (MERGE && merge_req)
        req_mopen = 1'b1;
      else if (has_entry)
        want_retire = 1'b1;
      else if (frame_held)
        req_push = 1'b1;
    end
  end

  assign req_commit = want_commit & ~drain_due;
  assign req_retire = want_retire & ~drain_due;
  assign req_drain  = (want_commit | want_retire) & drain_due & ~drain_wait;

  // close
  logic close;

  // A held frame goes back only as the context closes, so a record that
  // arrives before the close still finds it. A push that meets a new record
  // keeps the frame and leaves the context open.
  logic quiet;

  assign quiet = valid & ~reading & ~listed & ~has_entry & ~dirty & ~lm_stale & ~pe_stale & ~up_wait &
                 ~drain_wait & ~write_wait & ~blocked & ~merging & ~failed & ~link;
  assign keep  = listed | link;
  assign close = quiet & ((~busy & ~frame_held) | (done & x_push));

  // record list
  // A pop and an append in one cycle on a one-record list leave the new
  // record alone, since its next pointer is still being written.
  logic pop;
  logic single;

  assign pop    = done & x_examine & x_complete;
  assign single = head == tail;

  always_ff @(posedge clk)
    if (!rst_n)
      listed <= 1'b0;
    else if (start)
      listed <= start_listed;
    else if (link)
      listed <= 1'b1;
    else if (pop && single)
      listed <= 1'b0;

  always_ff @(posedge clk)
    if (start) begin
      head <= start_head;
      tail <= start_tail;
    end
    else begin
      if (link)
        tail <= link_slot;
      if (pop && link && single)
        head <= link_slot;
      else if (pop)
        head <= x_next;
      else if (link && !listed)
        head <= link_slot;
    end

  // Records are served in batches of those listed when serving starts, and
  // a commit goes ahead once its batch is served, so a page read in every
  // cycle still reaches its commit and, through a drain, a clean one.
  always_ff @(posedge clk)
    if (!rst_n || start) begin
      batch  <= 1'b0;
      served <= 1'b0;
    end
    else if (grant && req_examine && !batch) begin
      batch  <= 1'b1;
      served <= 1'b0;
    end
    else if (pop && batch && head == batch_end) begin
      batch  <= 1'b0;
      served <= 1'b1;
    end
    else if (done && (x_commit || x_mcommit || x_retire))
      served <= 1'b0;

  always_ff @(posedge clk)
    if (grant && req_examine && !batch)
      batch_end <= tail;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= 1'b0;
      busy         <= 1'b0;
      reading      <= 1'b0;
      read_wait    <= 1'b0;
      error        <= 1'b0;
      failed       <= 1'b0;
      has_entry    <= 1'b0;
      opened       <= 1'b0;
      dirty        <= 1'b0;
      lm_stale     <= 1'b0;
      pe_stale     <= 1'b0;
      pe_changed   <= 1'b0;
      lm_changed   <= 1'b0;
      up_wait      <= 1'b0;
      open_retry   <= 1'b0;
      blocked      <= 1'b0;
      write_wait   <= 1'b0;
      retries      <= '0;
      fails        <= '0;
      drain_wait   <= 1'b0;
      drained      <= 1'b0;
      fill_valid   <= 1'b0;
      exposed      <= 1'b0;
      frame_held   <= 1'b0;
      merge_req    <= 1'b0;
      undecided    <= 1'b0;
      mphase       <= M_IDLE;
      retired      <= 1'b0;
      write_failed <= 1'b0;
    end
    else if (start) begin
      valid        <= 1'b1;
      reading      <= 1'b1;
      read_wait    <= 1'b0;
      error        <= 1'b0;
      failed       <= 1'b0;
      has_entry    <= start_entry;
      opened       <= 1'b0;
      dirty        <= 1'b0;
      lm_stale     <= 1'b0;
      pe_stale     <= 1'b0;
      pe_changed   <= 1'b0;
      lm_changed   <= 1'b0;
      up_wait      <= 1'b0;
      open_retry   <= 1'b0;
      blocked      <= 1'b0;
      write_wait   <= 1'b0;
      retries      <= '0;
      fails        <= '0;
      drain_wait   <= 1'b0;
      drained      <= 1'b0;
      fill_valid   <= start_fill;
      exposed      <= start_exposed;
      frame_held   <= 1'b0;
      merge_req    <= MERGE & start_merge;
      undecided    <= MERGE & start_merge;
      mphase       <= M_IDLE;
      retired      <= 1'b0;
      write_failed <= 1'b0;
    end
    else begin
      retired      <= 1'b0;
      write_failed <= 1'b0;

      if (close || (MERGE && back_done)) begin
        valid     <= 1'b0;
        undecided <= 1'b0;
      end

      if (grant)
        busy <= 1'b1;
      else if (done)
        busy <= 1'b0;

      // records as they arrive
      if (link) begin
        if (link_miss)
          fill_valid <= 1'b1;
        if (link_alloc)
          has_entry <= 1'b1;
        if (link_exposed)
          exposed <= 1'b1;
      end

      // table reads
      if (read_done) begin
        read_wait <= 1'b0;
        // Only a page entry that reads mapped and not split keeps the merge
        // undecided, for the hand-back. A failed read or an unmapped page
        // completes its records without a frame.
        if (read_error) begin
          error     <= 1'b1;
          reading   <= 1'b0;
          merge_req <= 1'b0;
          undecided <= 1'b0;
        end
        else if (step == STEP_L1 && !read_l1[L1_PRESENT]) begin
          reading   <= 1'b0;
          merge_req <= 1'b0;
          undecided <= 1'b0;
        end
        else if (step == STEP_PE && !(read_pe[PE_MAPPED] && read_pe[PE_SPLIT])) begin
          reading   <= 1'b0;
          merge_req <= 1'b0;
          undecided <= undecided & read_pe[PE_MAPPED];
        end
        else if (step == STEP_PE)
          undecided <= 1'b0;
        else if (step == STEP_LM)
          reading <= 1'b0;
      end

      // table writes, retried until the limit
      if (write_done) begin
        write_wait <= 1'b0;
        if (!write_error) begin
          retries <= '0;
          if (write_pe)
            pe_stale <= 1'b0;
          else
            lm_stale <= 1'b0;
        end
        else if (retries == 2'(TABLE_RETRIES)) begin
          failed       <= 1'b1;
          error        <= 1'b1;
          write_failed <= 1'b1;
        end
        else
          retries <= retries + 2'd1;
      end

      // echoes
      if (echo && up_wait) begin
        up_wait <= 1'b0;
        case (wait_kind)
          WAIT_OPEN: begin
            if (echo_ok) begin
              opened    <= 1'b1;
              has_entry <= 1'b1;
              dirty     <= 1'b1;
              exposed   <= 1'b0;
            end
            else
              open_retry <= 1'b1;
          end
          WAIT_MOPEN: begin
            if (echo_ok) begin
              opened    <= 1'b1;
              has_entry <= 1'b1;
              exposed   <= 1'b0;
              merge_req <= 1'b0;
              mphase    <= M_COMMAND;
            end
            else
              open_retry <= 1'b1;
          end
          WAIT_COMMIT,
          WAIT_MCOMMIT: begin
            dirty <= ~echo_ok;
            if (echo_ok)
              fails <= '0;
            else if (!fails[1])
              fails <= fails + 2'd1;
            if (echo_ok) begin
              lm_stale   <= lm_stale | (split & lm_changed);
              lm_changed <= 1'b0;
              pe_stale   <= pe_stale | pe_changed;
              pe_changed <= 1'b0;
            end
            if (wait_kind == WAIT_MCOMMIT)
              mphase <= M_RELEASE;
          end
          WAIT_RETIRE: begin
            if (echo_ok) begin
              has_entry <= 1'b0;
              opened    <= 1'b0;
              retired   <= 1'b1;
              fails     <= '0;
            end
            else begin
              if (opened)
                dirty <= 1'b1;
              if (!fails[1])
                fails <= fails + 2'd1;
            end
          end
          default: ;
        endcase
      end

      if (echo && drain_wait) begin
        drain_wait <= 1'b0;
        drained    <= 1'b1;
      end

      if (open_retry && bank_retired)
        open_retry <= 1'b0;

      // merge done
      if (MERGE && mdone && mphase == M_FLASH) begin
        if (mdone_error) begin
          mphase <= M_IDLE;
          dirty  <= 1'b1;
        end
        else begin
          mphase     <= M_COMMIT;
          frame_held <= 1'b1;
          pe_changed <= 1'b1;
        end
      end

      // executed actions
      if (done) begin
        if (x_read)
          read_wait <= 1'b1;
        if (x_write)
          write_wait <= 1'b1;
        if (x_open || x_mopen || x_commit || x_mcommit || x_retire)
          up_wait <= 1'b1;
        if (x_drain)
          drain_wait <= 1'b1;
        if (x_commit || x_mcommit || x_retire)
          drained <= 1'b0;
        if (x_command)
          mphase <= M_FLASH;
        if (x_release)
          mphase <= M_IDLE;
        if (x_pop) begin
          frame_held <= 1'b1;
          blocked    <= 1'b0;
        end
        if (x_push && !keep)
          frame_held <= 1'b0;
        if (x_examine && !x_complete)
          blocked <= 1'b1;
        if (x_examine && x_change) begin
          dirty      <= 1'b1;
          lm_changed <= 1'b1;
          if (!split) begin
            frame_held <= 1'b0;
            pe_changed <= 1'b1;
          end
        end
      end
    end
  end

  // ages count from the echo that starts the wait
  always_ff @(posedge clk)
    if (echo && up_wait)
      age <= '0;
    else if (MERGE && (mphase == M_COMMAND || mphase == M_RELEASE) && !aged)
      age <= age + AGE_W'(1);

  always_ff @(posedge clk)
    if (done) begin
      if (x_open)
        wait_kind <= WAIT_OPEN;
      if (x_mopen)
        wait_kind <= WAIT_MOPEN;
      if (x_commit)
        wait_kind <= WAIT_COMMIT;
      if (x_mcommit)
        wait_kind <= WAIT_MCOMMIT;
      if (x_retire)
        wait_kind <= WAIT_RETIRE;
      if (x_write)
        write_pe <= ~lm_stale;
      if (x_read)
        lane <= x_lane;
    end

  // page and table walk
  always_ff @(posedge clk)
    if (start) begin
      page <= start_page;
      bank <= start_bank;
    end

  always_ff @(posedge clk)
    if (start)
      step <= STEP_L1;
    else if (read_done && step == STEP_L1)
      step <= STEP_PE;
    else if (read_done && step == STEP_PE)
      step <= STEP_LM;

  always_ff @(posedge clk)
    if (start)
      fill_way <= start_fill_way;
    else if (link && link_miss)
      fill_way <= link_way;

  // Data fields load only on answers to the context's own actions, which
  // never meet a start, so they stay off the start signal.
  always_ff @(posedge clk)
    if (read_done && step == STEP_L1) begin
      l2_base <= read_l1[L1_L2BASE_LSB +: 24];
      lm_base <= read_l1[L1_LMBASE_LSB +: 22];
    end

  // mapping
  always_ff @(posedge clk) begin
    if (read_done && step == STEP_L1 && !read_l1[L1_PRESENT]) begin
      mapped <= 1'b0;
      split  <= 1'b0;
      fpage  <= '0;
      map    <= '0;
    end
    if (read_done && step == STEP_PE) begin
      mapped <= read_pe[PE_MAPPED];
      split  <= read_pe[PE_MAPPED] & read_pe[PE_SPLIT];
      fpage  <= read_pe[PE_FPAGE_LSB +: FPAGE_W];
      map    <= '0;
    end
    if (read_done && step == STEP_LM) begin
      map   <= read_lm[LINES-1:0];
      frame <= read_lm[LINES +: FRAME_W];
    end

    // the held frame stays in frame until the merge commit needs the new page
    if (MERGE && mdone && mphase == M_FLASH && !mdone_error) begin
      old_fpage <= fpage;
      fpage     <= mdone_page;
      split     <= 1'b0;
      map       <= '0;
    end

    if (done && x_pop)
      frame <= x_frame;
    if (done && x_examine && x_change) begin
      map   <= x_map;
      split <= 1'b1;
    end
  end

  // entry bookkeeping
  always_ff @(posedge clk) begin
    if (start) begin
      seq       <= '0;
      last_wseq <= '0;
      open_hit  <= 1'b0;
    end
    else begin
      if (echo && up_wait) begin
        if ((wait_kind == WAIT_OPEN || wait_kind == WAIT_MOPEN) && echo_ok) begin
          open_hit <= echo_hit;
          open_way <= echo_way;
          seq      <= echo_seq;
          if (echo_new)
            last_wseq <= echo_wseq;
        end
        if (wait_kind == WAIT_COMMIT || wait_kind == WAIT_MCOMMIT)
          seq <= echo_seq;
        if (wait_kind == WAIT_RETIRE && echo_ok) begin
          seq       <= '0;
          last_wseq <= '0;
        end
      end
      if (done && x_examine && x_complete && x_counted)
        last_wseq <= x_wseq;
      if (done && (x_commit || x_mcommit) && x_way_valid) begin
        open_hit <= 1'b1;
        open_way <= x_way;
      end
    end
  end

endmodule
