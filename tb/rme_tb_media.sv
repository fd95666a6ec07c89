// Media front-end model on the east ports of rme
module rme_tb_media
  import rme_pkg::*;
  import rme_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               media_req_valid,
  input  logic               media_req_resolved,
  input  logic [1:0]         media_req_status,
  input  logic               media_req_target,
  input  logic [DADDR_W-1:0] media_req_addr,
  input  logic [TAG_W-1:0]   media_req_tag,
  input  logic [OP_W-1:0]    media_req_opcode,
  input  logic [DATA_W-1:0]  media_req_data,
  input  logic [BE_W-1:0]    media_req_be,
  output logic               media_req_credit,

  input  logic               media_cpl_valid,
  output logic               media_cpl_ready,
  input  logic [TAG_W-1:0]   media_cpl_tag,
  input  logic [1:0]         media_cpl_status,
  input  logic               media_cpl_target,
  input  logic [DADDR_W-1:0] media_cpl_addr,
  input  logic               media_cpl_fill,
  input  logic [DADDR_W-1:0] media_cpl_fill_addr,

  input  logic               media_merge_valid,
  output logic               media_merge_ready,
  input  logic               media_merge_release,
  input  logic [CTX_W-1:0]   media_merge_id,
  input  logic [FPAGE_W-1:0] media_merge_flash_page,
  input  logic [FRAME_W-1:0] media_merge_frame,
  input  logic [LINES-1:0]   media_merge_map,

  output logic               media_mdone_valid,
  input  logic               media_mdone_ready,
  output logic [CTX_W-1:0]   media_mdone_id,
  output logic [FPAGE_W-1:0] media_mdone_flash_page,
  output logic               media_mdone_error
);

  typedef struct packed {
    logic [CTX_W-1:0]   id;
    logic [FPAGE_W-1:0] page;
    logic               failed;
    longint unsigned    due;
  } done_t;

  bit              trace = $test$plusargs("trace");
  longint unsigned credit_due [$];
  done_t           done_queue [$];
  int              done_index = -1;
  bit              done_allowed = 0;

  logic                                 cpl_held = '0;
  logic [2*DADDR_W+TAG_W+3:0]           cpl_held_payload = '0;
  logic                                 merge_held = '0;
  logic [FPAGE_W+FRAME_W+LINES+CTX_W:0] merge_held_payload = '0;

  function automatic logic [2*DADDR_W+TAG_W+3:0] cpl_payload();
    return {media_cpl_tag, media_cpl_status, media_cpl_target, media_cpl_addr, media_cpl_fill, media_cpl_fill_addr};
  endfunction

  function automatic logic [FPAGE_W+FRAME_W+LINES+CTX_W:0] merge_payload();
    return {media_merge_release, media_merge_id, media_merge_flash_page, media_merge_frame, media_merge_map};
  endfunction

  // Transfers that leave in one cycle never depend on each other, so any order would do here.
  always @(posedge clk) begin
    done_allowed = cycle + 1 >= mdone_held_until;
    if (!rst_n) begin
      credit_due.delete();
      done_queue.delete();
      done_index = -1;
      cpl_held = 0;
      merge_held = 0;
    end else begin
      if (media_req_credit)
        rme_tb_score::scoreboard::credit_returned();

      // request
      if (media_req_valid && trace)
        bench::note($sformatf("request tag %03h resolved %0d status %0d target %0d address %011h", media_req_tag,
                              media_req_resolved, media_req_status, media_req_target, media_req_addr));
      if (media_req_valid) begin
        rme_tb_score::scoreboard::media_request(media_req_resolved, media_req_status, media_req_target,
                                                media_req_addr, media_req_tag, media_req_opcode, media_req_data,
                                                media_req_be);
        credit_due.push_back(cycle + 1 + bench::random_below(credit_delay_max + 1));
      end

      // completion
      if (cpl_held && (!media_cpl_valid || cpl_payload() != cpl_held_payload))
        bench::error("media_cpl_ changed while valid and not ready");
      cpl_held = media_cpl_valid && !media_cpl_ready;
      cpl_held_payload = cpl_payload();
      if (media_cpl_valid && media_cpl_ready && trace)
        bench::note($sformatf("completion tag %03h status %0d target %0d address %011h fill %0d %011h",
                              media_cpl_tag, media_cpl_status, media_cpl_target, media_cpl_addr, media_cpl_fill,
                              media_cpl_fill_addr));
      if (media_cpl_valid && media_cpl_ready)
        rme_tb_score::scoreboard::media_completion(media_cpl_tag, media_cpl_status, media_cpl_target,
                                                   media_cpl_addr, media_cpl_fill, media_cpl_fill_addr);

      // merge command or release
      if (merge_held && (!media_merge_valid || merge_payload() != merge_held_payload))
        bench::error("media_merge_ changed while valid and not ready");
      merge_held = media_merge_valid && !media_merge_ready;
      merge_held_payload = merge_payload();
      if (media_merge_valid && media_merge_ready && trace)
        bench::note($sformatf("merge message release %0d id %0d flash page %08h frame %07h map %016h",
                              media_merge_release, media_merge_id, media_merge_flash_page, media_merge_frame,
                              media_merge_map));
      if (media_merge_valid && media_merge_ready && media_merge_release)
        rme_tb_score::scoreboard::media_release(media_merge_flash_page);
      if (media_merge_valid && media_merge_ready && !media_merge_release) begin
        done_t done;
        done.id = media_merge_id;
        done.page = rme_tb_score::scoreboard::media_merge(media_merge_id, media_merge_flash_page, media_merge_frame,
                                                          media_merge_map);
        done.due = cycle + bench::random_range(mdone_delay_min, mdone_delay_max);
        done.failed = mdone_failures > 0;
        if (mdone_failures > 0)
          mdone_failures--;
        done_queue.push_back(done);
      end

      // merge done
      if (media_mdone_valid && media_mdone_ready) begin
        mdone_taken_at = cycle;
        rme_tb_score::scoreboard::media_mdone(media_mdone_id, media_mdone_error);
        done_queue.delete(done_index);
        done_index = -1;
      end
    end
  end

  // drive between clock edges
  always @(negedge clk) begin
    if (!rst_n) begin
      media_req_credit <= 1'b0;
      media_cpl_ready <= 1'b0;
      media_merge_ready <= 1'b0;
      media_mdone_valid <= 1'b0;
      media_mdone_id <= '0;
      media_mdone_flash_page <= '0;
      media_mdone_error <= 1'b0;
    end else begin
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        media_req_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        media_req_credit <= 1'b0;
      end
      media_cpl_ready <= cycle >= cpl_stall_until && bench::chance(cpl_ready_percent);
      media_merge_ready <= cycle >= merge_stall_until && bench::chance(merge_ready_percent);

      // merges are answered in any order once due, and from the edge that the hold names
      if (done_index < 0 && done_allowed)
        foreach (done_queue[i])
          if (done_index < 0 && done_queue[i].due <= cycle)
            done_index = i;
      media_mdone_valid <= done_index >= 0;
      if (done_index >= 0) begin
        media_mdone_id <= done_queue[done_index].id;
        media_mdone_flash_page <= done_queue[done_index].page;
        media_mdone_error <= done_queue[done_index].failed;
      end
    end
  end

endmodule
