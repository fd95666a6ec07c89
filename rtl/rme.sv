// Elbert-RME top level: request pipeline, crossbar and control
//
// A request accepted on the west edge is registered at E0, hashed to its
// bank at E1 and looked up there. Its result returns through the crossbar
// at E6 and rejoins the request's data, which has crossed the die in a
// delay line, and the request leaves from the east exit register at E8.
// Updates from the walk engine take the place of a request at E1, and
// control runs on clk_lite, which is made here from clk.
module rme
  import rme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     lite_phase,

  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  // west: host requests
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic [ADDR_W-1:0]        host_req_addr,
  input  logic [TAG_W-1:0]         host_req_tag,
  input  logic [OP_W-1:0]          host_req_opcode,
  input  logic [DATA_W-1:0]        host_req_data,
  input  logic [BE_W-1:0]          host_req_be,

  // east: requests to the media front end
  output logic                     media_req_valid,
  output logic                     media_req_resolved,
  output logic [1:0]               media_req_status,
  output logic                     media_req_target,
  output logic [DADDR_W-1:0]       media_req_addr,
  output logic [TAG_W-1:0]         media_req_tag,
  output logic [OP_W-1:0]          media_req_opcode,
  output logic [DATA_W-1:0]        media_req_data,
  output logic [BE_W-1:0]          media_req_be,
  input  logic                     media_req_credit,

  // east: completions
  output logic                     media_cpl_valid,
  input  logic                     media_cpl_ready,
  output logic [TAG_W-1:0]         media_cpl_tag,
  output logic [1:0]               media_cpl_status,
  output logic                     media_cpl_target,
  output logic [DADDR_W-1:0]       media_cpl_addr,
  output logic                     media_cpl_fill,
  output logic [DADDR_W-1:0]       media_cpl_fill_addr,

  // east: merge commands and flash page releases
  output logic                     media_merge_valid,
  input  logic                     media_merge_ready,
  output logic                     media_merge_release,
  output logic [CTX_W-1:0]         media_merge_id,
  output logic [FPAGE_W-1:0]       media_merge_flash_page,
  output logic [FRAME_W-1:0]       media_merge_frame,
  output logic [LINES-1:0]         media_merge_map,

  // east: merge done
  input  logic                     media_mdone_valid,
  output logic                     media_mdone_ready,
  input  logic [CTX_W-1:0]         media_mdone_id,
  input  logic [FPAGE_W-1:0]       media_mdone_flash_page,
  input  logic                     media_mdone_error,

  // north: AXI4 master to device DRAM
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

  // north: AXI4-Lite control on clk_lite
  input  logic                     ctl_aresetn,
  input  logic                     ctl_awvalid,
  output logic                     ctl_awready,
  input  logic [11:0]              ctl_awaddr,
  input  logic                     ctl_wvalid,
  output logic                     ctl_wready,
  input  logic [31:0]              ctl_wdata,
  input  logic [3:0]               ctl_wstrb,
  output logic                     ctl_bvalid,
  input  logic                     ctl_bready,
  output logic [1:0]               ctl_bresp,
  input  logic                     ctl_arvalid,
  output logic                     ctl_arready,
  input  logic [11:0]              ctl_araddr,
  output logic                     ctl_rvalid,
  input  logic                     ctl_rready,
  output logic [31:0]              ctl_rdata,
  output logic [1:0]               ctl_rresp,
  output logic                     ctl_irq
);

  // Reset, clocks and scan

  logic partition_rst_n;
  logic core_rst_n;
  logic clk_lite;

  rme_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .core_rst_n      (core_rst_n)
  );

  rme_lite_clock u_lite_clock (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .clk_lite   (clk_lite),
    .lite_phase (lite_phase)
  );

  // Scan chains, each on one clock with a port pair of its own: chains 0 to
  // 3 run through u_bank0 to u_bank3 and chain 4 through u_walk, each
  // partition's own chain as released; chains 5 and 6 hold the top's clk
  // registers and chain 7 its clk_lite registers. Every chain enters through
  // a head register and leaves through a tail register of the top. Chains 5
  // to 7 are stitched after placement between their head and tail registers,
  // which are joined directly here, and the stitching splits the clk
  // registers by location between chains 5 and 6. A partition's chain may end
  // in a port register without reset, so a tail register loads only while
  // scan_en is high and is cleared by reset otherwise: every scan_out is 0 in
  // function mode after every reset. The head and tail registers are not scan
  // registers themselves; they are stages of their chain in shift. The tail
  // registers stand at the south edge, so they take the partitions' reset
  // stage, which is placed there, and leave core_rst_n to the band.
  localparam int SCAN_CHAINS    = $bits(scan_in);
  localparam int SCAN_TOP_CHAIN = NUM_BANKS + 1;

  logic [NUM_BANKS-1:0]   bank_scan_out;
  logic                   walk_scan_out;
  logic [SCAN_CHAINS-1:0] scan_head_q;
  logic [SCAN_CHAINS-1:0] scan_tail_d;
  logic [SCAN_CHAINS-1:0] scan_tail_q;

  always_ff @(posedge clk)
    scan_head_q[SCAN_CHAINS-2:0] <= scan_in[SCAN_CHAINS-2:0];

  always_ff @(posedge clk_lite)
    scan_head_q[SCAN_CHAINS-1] <= scan_in[SCAN_CHAINS-1];

  assign scan_tail_d = {scan_head_q[SCAN_CHAINS-1:SCAN_TOP_CHAIN], walk_scan_out, bank_scan_out};

  always_ff @(posedge clk)
    for (int chain = 0; chain < SCAN_CHAINS - 1; chain++)
      if (scan_en)
        scan_tail_q[chain] <= scan_tail_d[chain];
      else if (!partition_rst_n)
        scan_tail_q[chain] <= 1'b0;

  always_ff @(posedge clk_lite)
    if (scan_en)
      scan_tail_q[SCAN_CHAINS-1] <= scan_tail_d[SCAN_CHAINS-1];
    else if (!partition_rst_n || !ctl_aresetn)
      scan_tail_q[SCAN_CHAINS-1] <= 1'b0;

  assign scan_out = scan_tail_q;

  // West entry

  logic              e0_valid;
  logic [PAGE_W-1:0] e0_page;
  logic [LINE_W-1:0] e0_line;
  logic [TAG_W-1:0]  e0_tag;
  logic [OP_W-1:0]   e0_opcode;
  logic [DATA_W-1:0] e0_data;
  logic [BE_W-1:0]   e0_be;

  rme_entry u_entry (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_req_opcode (host_req_opcode),
    .host_req_data   (host_req_data),
    .host_req_be     (host_req_be),
    .e0_valid        (e0_valid),
    .e0_page         (e0_page),
    .e0_line         (e0_line),
    .e0_tag          (e0_tag),
    .e0_opcode       (e0_opcode),
    .e0_data         (e0_data),
    .e0_be           (e0_be)
  );

  // Update queue from the walk engine

  // Bit 31 of the page entry is reserved and always zero from the walk
  // engine, whose abstract has no timing arc for it, so it is not queued.
  localparam int UPDATE_W = BANK_W + CTX_W + 3 + PAGE_W + 2 + 1 + (PE_W - 1) + 1 + 1 + LINES + FRAME_W + RSEQ_W + WSEQ_W;

  logic                walk_up_valid;
  logic                walk_up_credit;
  logic [BANK_W-1:0]   walk_up_bank;
  logic [CTX_W-1:0]    walk_up_ctx;
  logic [2:0]          walk_up_op;
  logic [PAGE_W-1:0]   walk_up_page;
  logic [1:0]          walk_up_wr_pe;
  logic                walk_up_pe_valid;
  logic [PE_W-1:0]     walk_up_entry;
  logic                walk_up_wr_lm;
  logic                walk_up_lm_valid;
  logic [LINES-1:0]    walk_up_map;
  logic [FRAME_W-1:0]  walk_up_frame;
  logic [RSEQ_W-1:0]   walk_up_seq;
  logic [WSEQ_W-1:0]   walk_up_wseq;

  logic [1:0]          update_fill;
  logic                update_waiting;
  logic                update_take;
  logic [UPDATE_W-1:0] update_head;
  logic [BANK_W-1:0]   update_bank;
  logic [CTX_W-1:0]    update_ctx;
  logic [2:0]          update_op;
  logic [PAGE_W-1:0]   update_page;
  logic [1:0]          update_wr_pe;
  logic                update_pe_valid;
  logic [PE_W-2:0]     update_entry_low;
  logic [PE_W-1:0]     update_entry;
  logic                update_wr_lm;
  logic                update_lm_valid;
  logic [LINES-1:0]    update_map;
  logic [FRAME_W-1:0]  update_frame;
  logic [RSEQ_W-1:0]   update_seq;
  logic [WSEQ_W-1:0]   update_wseq;

  // A credit goes back to the walk engine as each update enters E1.
  rme_port_queue #(
    .WIDTH (UPDATE_W),
    .DEPTH (2)
  ) u_update_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (walk_up_valid),
    .push_data  ({walk_up_bank, walk_up_ctx, walk_up_op, walk_up_page, walk_up_wr_pe, walk_up_pe_valid,
                  walk_up_entry[PE_W-2:0], walk_up_wr_lm, walk_up_lm_valid, walk_up_map, walk_up_frame,
                  walk_up_seq, walk_up_wseq}),
    .pop        (update_take),
    .head_valid (update_waiting),
    .head_data  (update_head),
    .fill       (update_fill),
    .credit     (walk_up_credit)
  );

  assign {update_bank, update_ctx, update_op, update_page, update_wr_pe, update_pe_valid,
          update_entry_low, update_wr_lm, update_lm_valid, update_map, update_frame,
          update_seq, update_wseq} = update_head;

  assign update_entry = {1'b0, update_entry_low};

  // Partition status
  // Each st_ and stat_ output is registered once here, before any count,
  // OR or decode reads it, so every such path is one register hop out of a
  // partition. The registers have no reset because the partitions hold
  // these outputs at their reset values for the whole of rst_n.
  logic [NUM_BANKS-1:0] st_ready;
  logic [NUM_BANKS-1:0] st_fenced;
  logic [NUM_BANKS-1:0] st_ecc_single;
  logic [NUM_BANKS-1:0] st_ecc_double;
  logic                 stat_ready;
  logic                 stat_frame_done;
  logic                 stat_frame_ok;
  logic                 stat_merge_done;
  logic                 stat_merge_ok;
  logic                 stat_write_fail;
  logic [PAGE_W-1:0]    stat_fail_page;
  logic                 stat_read_error;
  logic [5:0]           stat_frames;

  logic [NUM_BANKS-1:0] st_ready_q;
  logic [NUM_BANKS-1:0] st_fenced_q;
  logic [NUM_BANKS-1:0] st_ecc_single_q;
  logic [NUM_BANKS-1:0] st_ecc_double_q;
  logic                 stat_ready_q;
  logic                 stat_frame_done_q;
  logic                 stat_frame_ok_q;
  logic                 stat_merge_done_q;
  logic                 stat_merge_ok_q;
  logic                 stat_write_fail_q;
  logic [PAGE_W-1:0]    stat_fail_page_q;
  logic                 stat_read_error_q;
  logic [5:0]           stat_frames_q;

  always_ff @(posedge clk) begin
    st_ready_q        <= st_ready;
    st_fenced_q       <= st_fenced;
    st_ecc_single_q   <= st_ecc_single;
    st_ecc_double_q   <= st_ecc_double;
    stat_ready_q      <= stat_ready;
    stat_frame_done_q <= stat_frame_done;
    stat_frame_ok_q   <= stat_frame_ok;
    stat_merge_done_q <= stat_merge_done;
    stat_merge_ok_q   <= stat_merge_ok;
    stat_write_fail_q <= stat_write_fail;
    stat_fail_page_q  <= stat_fail_page;
    stat_read_error_q <= stat_read_error;
    stat_frames_q     <= stat_frames;
  end

  // Admission

  logic [MQ_ROOM_W-1:0] miss_room;

  rme_admission u_admission (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .host_req_ready   (host_req_ready),
    .e0_valid         (e0_valid),
    .media_req_credit (media_req_credit),
    .miss_room        (miss_room),
    .update_fill      (update_fill),
    .update_push      (walk_up_valid),
    .update_push_op   (walk_up_op),
    .update_head_op   (update_op),
    .bank_ready       (st_ready_q),
    .bank_fenced      (st_fenced_q),
    .walk_ready       (stat_ready_q)
  );

  // Crossbar, banks and the request delay line

  logic [NUM_BANKS-1:0]              lk_valid;
  logic [NUM_BANKS-1:0][PAGE_W-1:0]  bank_page;
  logic [NUM_BANKS-1:0][LINE_W-1:0]  lk_line;
  logic [NUM_BANKS-1:0]              lk_write;
  logic [NUM_BANKS-1:0]              up_valid;
  logic [NUM_BANKS-1:0][2:0]         up_op;
  logic [NUM_BANKS-1:0][1:0]         up_wr_pe;
  logic [NUM_BANKS-1:0]              up_pe_valid;
  logic [NUM_BANKS-1:0][PE_W-1:0]    up_entry;
  logic [NUM_BANKS-1:0]              up_wr_lm;
  logic [NUM_BANKS-1:0]              up_lm_valid;
  logic [NUM_BANKS-1:0][LINES-1:0]   up_map;
  logic [NUM_BANKS-1:0][FRAME_W-1:0] up_frame;
  logic [NUM_BANKS-1:0][RSEQ_W-1:0]  up_seq;
  logic [NUM_BANKS-1:0][WSEQ_W-1:0]  up_wseq;
  logic [NUM_BANKS-1:0][1:0]         up_inject;
  logic [NUM_BANKS-1:0]              up_inject_lm;

  logic [NUM_BANKS-1:0]              rs_echo;
  logic [NUM_BANKS-1:0]              rs_resolved;
  logic [NUM_BANKS-1:0][1:0]         rs_status;
  logic [NUM_BANKS-1:0]              rs_target;
  logic [NUM_BANKS-1:0][FPAGE_W-1:0] rs_base;
  logic [NUM_BANKS-1:0][2:0]         rs_kind;
  logic [NUM_BANKS-1:0]              rs_way;
  logic [NUM_BANKS-1:0]              rs_hit;
  logic [NUM_BANKS-1:0]              rs_ok;
  logic [NUM_BANKS-1:0]              rs_alloc;
  logic [NUM_BANKS-1:0][WSEQ_W-1:0]  rs_wseq;
  logic [NUM_BANKS-1:0][RSEQ_W-1:0]  rs_seq;
  logic [NUM_BANKS-1:0][2:0]         rs_scrub;

  logic                miss_valid;
  logic [BANK_W-1:0]   miss_bank;
  logic [2:0]          miss_kind;
  logic [TAG_W-1:0]    miss_tag;
  logic [PAGE_W-1:0]   miss_page;
  logic [LINE_W-1:0]   miss_line;
  logic                miss_write;
  logic                miss_way;
  logic                miss_hit;
  logic                miss_ok;
  logic                miss_alloc;
  logic [WSEQ_W-1:0]   miss_wseq;
  logic [RSEQ_W-1:0]   miss_seq;
  logic [2:0]          miss_scrub;
  logic [CTX_W-1:0]    miss_ctx;

  logic                result_resolved;
  logic [1:0]          result_status;
  logic                result_target;
  logic [FPAGE_W-1:0]  result_base;

  logic                inject_armed;
  logic                inject_double;
  logic                inject_line_map;
  logic [BANK_W-1:0]   inject_bank;
  logic                inject_applied;

  rme_crossbar u_crossbar (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .e0_valid        (e0_valid),
    .e0_page         (e0_page),
    .e0_line         (e0_line),
    .e0_write        (e0_opcode[OP_WRITE_BIT]),
    .update_valid    (update_waiting),
    .update_take     (update_take),
    .update_bank     (update_bank),
    .update_ctx      (update_ctx),
    .update_op       (update_op),
    .update_page     (update_page),
    .update_wr_pe    (update_wr_pe),
    .update_pe_valid (update_pe_valid),
    .update_entry    (update_entry),
    .update_wr_lm    (update_wr_lm),
    .update_lm_valid (update_lm_valid),
    .update_map      (update_map),
    .update_frame    (update_frame),
    .update_seq      (update_seq),
    .update_wseq     (update_wseq),
    .inject_armed    (inject_armed),
    .inject_double   (inject_double),
    .inject_line_map (inject_line_map),
    .inject_bank     (inject_bank),
    .inject_applied  (inject_applied),
    .lk_valid        (lk_valid),
    .bank_page       (bank_page),
    .lk_line         (lk_line),
    .lk_write        (lk_write),
    .up_valid        (up_valid),
    .up_op           (up_op),
    .up_wr_pe        (up_wr_pe),
    .up_pe_valid     (up_pe_valid),
    .up_entry        (up_entry),
    .up_wr_lm        (up_wr_lm),
    .up_lm_valid     (up_lm_valid),
    .up_map          (up_map),
    .up_frame        (up_frame),
    .up_seq          (up_seq),
    .up_wseq         (up_wseq),
    .up_inject       (up_inject),
    .up_inject_lm    (up_inject_lm),
    .rs_echo         (rs_echo),
    .rs_resolved     (rs_resolved),
    .rs_status       (rs_status),
    .rs_target       (rs_target),
    .rs_base         (rs_base),
    .rs_kind         (rs_kind),
    .rs_way          (rs_way),
    .rs_hit          (rs_hit),
    .rs_ok           (rs_ok),
    .rs_alloc        (rs_alloc),
    .rs_wseq         (rs_wseq),
    .rs_seq          (rs_seq),
    .rs_scrub        (rs_scrub),
    .miss_valid      (miss_valid),
    .miss_bank       (miss_bank),
    .miss_kind       (miss_kind),
    .miss_page       (miss_page),
    .miss_line       (miss_line),
    .miss_write      (miss_write),
    .miss_way        (miss_way),
    .miss_hit        (miss_hit),
    .miss_ok         (miss_ok),
    .miss_alloc      (miss_alloc),
    .miss_wseq       (miss_wseq),
    .miss_seq        (miss_seq),
    .miss_scrub      (miss_scrub),
    .miss_ctx        (miss_ctx),
    .result_resolved (result_resolved),
    .result_status   (result_status),
    .result_target   (result_target),
    .result_base     (result_base)
  );

  rme_bank u_bank0 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[0]),
    .scan_out      (bank_scan_out[0]),
    .lk_valid      (lk_valid[0]),
    .lk_page       (bank_page[0]),
    .lk_line       (lk_line[0]),
    .lk_write      (lk_write[0]),
    .up_valid      (up_valid[0]),
    .up_op         (up_op[0]),
    .up_page       (bank_page[0]),
    .up_wr_pe      (up_wr_pe[0]),
    .up_pe_valid   (up_pe_valid[0]),
    .up_entry      (up_entry[0]),
    .up_wr_lm      (up_wr_lm[0]),
    .up_lm_valid   (up_lm_valid[0]),
    .up_map        (up_map[0]),
    .up_frame      (up_frame[0]),
    .up_seq        (up_seq[0]),
    .up_wseq       (up_wseq[0]),
    .up_inject     (up_inject[0]),
    .up_inject_lm  (up_inject_lm[0]),
    .rs_valid      (),
    .rs_echo       (rs_echo[0]),
    .rs_resolved   (rs_resolved[0]),
    .rs_status     (rs_status[0]),
    .rs_target     (rs_target[0]),
    .rs_base       (rs_base[0]),
    .rs_kind       (rs_kind[0]),
    .rs_way        (rs_way[0]),
    .rs_hit        (rs_hit[0]),
    .rs_ok         (rs_ok[0]),
    .rs_alloc      (rs_alloc[0]),
    .rs_wseq       (rs_wseq[0]),
    .rs_seq        (rs_seq[0]),
    .rs_scrub      (rs_scrub[0]),
    .st_ready      (st_ready[0]),
    .st_fenced     (st_fenced[0]),
    .st_ecc_single (st_ecc_single[0]),
    .st_ecc_double (st_ecc_double[0])
  );

  rme_bank u_bank1 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[1]),
    .scan_out      (bank_scan_out[1]),
    .lk_valid      (lk_valid[1]),
    .lk_page       (bank_page[1]),
    .lk_line       (lk_line[1]),
    .lk_write      (lk_write[1]),
    .up_valid      (up_valid[1]),
    .up_op         (up_op[1]),
    .up_page       (bank_page[1]),
    .up_wr_pe      (up_wr_pe[1]),
    .up_pe_valid   (up_pe_valid[1]),
    .up_entry      (up_entry[1]),
    .up_wr_lm      (up_wr_lm[1]),
    .up_lm_valid   (up_lm_valid[1]),
    .up_map        (up_map[1]),
    .up_frame      (up_frame[1]),
    .up_seq        (up_seq[1]),
    .up_wseq       (up_wseq[1]),
    .up_inject     (up_inject[1]),
    .up_inject_lm  (up_inject_lm[1]),
    .rs_valid      (),
    .rs_echo       (rs_echo[1]),
    .rs_resolved   (rs_resolved[1]),
    .rs_status     (rs_status[1]),
    .rs_target     (rs_target[1]),
    .rs_base       (rs_base[1]),
    .rs_kind       (rs_kind[1]),
    .rs_way        (rs_way[1]),
    .rs_hit        (rs_hit[1]),
    .rs_ok         (rs_ok[1]),
    .rs_alloc      (rs_alloc[1]),
    .rs_wseq       (rs_wseq[1]),
    .rs_seq        (rs_seq[1]),
    .rs_scrub      (rs_scrub[1]),
    .st_ready      (st_ready[1]),
    .st_fenced     (st_fenced[1]),
    .st_ecc_single (st_ecc_single[1]),
    .st_ecc_double (st_ecc_double[1])
  );

  rme_bank u_bank2 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[2]),
    .scan_out      (bank_scan_out[2]),
    .lk_valid      (lk_valid[2]),
    .lk_page       (bank_page[2]),
    .lk_line       (lk_line[2]),
    .lk_write      (lk_write[2]),
    .up_valid      (up_valid[2]),
    .up_op         (up_op[2]),
    .up_page       (bank_page[2]),
    .up_wr_pe      (up_wr_pe[2]),
    .up_pe_valid   (up_pe_valid[2]),
    .up_entry      (up_entry[2]),
    .up_wr_lm      (up_wr_lm[2]),
    .up_lm_valid   (up_lm_valid[2]),
    .up_map        (up_map[2]),
    .up_frame      (up_frame[2]),
    .up_seq        (up_seq[2]),
    .up_wseq       (up_wseq[2]),
    .up_inject     (up_inject[2]),
    .up_inject_lm  (up_inject_lm[2]),
    .rs_valid      (),
    .rs_echo       (rs_echo[2]),
    .rs_resolved   (rs_resolved[2]),
    .rs_status     (rs_status[2]),
    .rs_target     (rs_target[2]),
    .rs_base       (rs_base[2]),
    .rs_kind       (rs_kind[2]),
    .rs_way        (rs_way[2]),
    .rs_hit        (rs_hit[2]),
    .rs_ok         (rs_ok[2]),
    .rs_alloc      (rs_alloc[2]),
    .rs_wseq       (rs_wseq[2]),
    .rs_seq        (rs_seq[2]),
    .rs_scrub      (rs_scrub[2]),
    .st_ready      (st_ready[2]),
    .st_fenced     (st_fenced[2]),
    .st_ecc_single (st_ecc_single[2]),
    .st_ecc_double (st_ecc_double[2])
  );

  rme_bank u_bank3 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[3]),
    .scan_out      (bank_scan_out[3]),
    .lk_valid      (lk_valid[3]),
    .lk_page       (bank_page[3]),
    .lk_line       (lk_line[3]),
    .lk_write      (lk_write[3]),
    .up_valid      (up_valid[3]),
    .up_op         (up_op[3]),
    .up_page       (bank_page[3]),
    .up_wr_pe      (up_wr_pe[3]),
    .up_pe_valid   (up_pe_valid[3]),
    .up_entry      (up_entry[3]),
    .up_wr_lm      (up_wr_lm[3]),
    .up_lm_valid   (up_lm_valid[3]),
    .up_map        (up_map[3]),
    .up_frame      (up_frame[3]),
    .up_seq        (up_seq[3]),
    .up_wseq       (up_wseq[3]),
    .up_inject     (up_inject[3]),
    .up_inject_lm  (up_inject_lm[3]),
    .rs_valid      (),
    .rs_echo       (rs_echo[3]),
    .rs_resolved   (rs_resolved[3]),
    .rs_status     (rs_status[3]),
    .rs_target     (rs_target[3]),
    .rs_base       (rs_base[3]),
    .rs_kind       (rs_kind[3]),
    .rs_way        (rs_way[3]),
    .rs_hit        (rs_hit[3]),
    .rs_ok         (rs_ok[3]),
    .rs_alloc      (rs_alloc[3]),
    .rs_wseq       (rs_wseq[3]),
    .rs_seq        (rs_seq[3]),
    .rs_scrub      (rs_scrub[3]),
    .st_ready      (st_ready[3]),
    .st_fenced     (st_fenced[3]),
    .st_ecc_single (st_ecc_single[3]),
    .st_ecc_double (st_ecc_double[3])
  );

  // Tag, opcode, data and byte enables from E1 to E6, in short hops along the band
  localparam int CARRIED_W = TAG_W + OP_W + DATA_W + BE_W;

  logic              e6_valid;
  logic [TAG_W-1:0]  e6_tag;
  logic [OP_W-1:0]   e6_opcode;
  logic [DATA_W-1:0] e6_data;
  logic [BE_W-1:0]   e6_be;

  rme_delay_line #(
    .WIDTH (CARRIED_W),
    .DEPTH (6)
  ) u_delay_line (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (e0_valid),
    .in_data   ({e0_tag, e0_opcode, e0_data, e0_be}),
    .out_valid (e6_valid),
    .out_data  ({e6_tag, e6_opcode, e6_data, e6_be})
  );

  assign miss_tag = e6_tag;

  // East exit

  rme_exit u_exit (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .e6_valid           (e6_valid),
    .e6_tag             (e6_tag),
    .e6_opcode          (e6_opcode),
    .e6_data            (e6_data),
    .e6_be              (e6_be),
    .result_resolved    (result_resolved),
    .result_status      (result_status),
    .result_target      (result_target),
    .result_base        (result_base),
    .result_line        (miss_line),
    .media_req_valid    (media_req_valid),
    .media_req_resolved (media_req_resolved),
    .media_req_status   (media_req_status),
    .media_req_target   (media_req_target),
    .media_req_addr     (media_req_addr),
    .media_req_tag      (media_req_tag),
    .media_req_opcode   (media_req_opcode),
    .media_req_data     (media_req_data),
    .media_req_be       (media_req_be)
  );

  // Completions, four credits
  // Device addresses name a whole line, so their low six bits are zero. The
  // walk engine drives them as constants, and they are tied here instead of
  // queued.
  localparam int LINE_ADDR_W = DADDR_W - 6;
  localparam int CPL_W       = TAG_W + 2 + 1 + LINE_ADDR_W + 1 + LINE_ADDR_W;

  logic               walk_cpl_valid;
  logic               walk_cpl_credit;
  logic [TAG_W-1:0]   walk_cpl_tag;
  logic [1:0]         walk_cpl_status;
  logic               walk_cpl_target;
  logic [DADDR_W-1:0] walk_cpl_addr;
  logic               walk_cpl_fill;
  logic [DADDR_W-1:0] walk_cpl_fill_addr;

  logic [LINE_ADDR_W-1:0] media_cpl_line;
  logic [LINE_ADDR_W-1:0] media_cpl_fill_line;

  rme_port_queue #(
    .WIDTH (CPL_W),
    .DEPTH (4)
  ) u_completion_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (walk_cpl_valid),
    .push_data  ({walk_cpl_tag, walk_cpl_status, walk_cpl_target, walk_cpl_addr[DADDR_W-1:6], walk_cpl_fill,
                  walk_cpl_fill_addr[DADDR_W-1:6]}),
    .pop        (media_cpl_valid && media_cpl_ready),
    .head_valid (media_cpl_valid),
    .head_data  ({media_cpl_tag, media_cpl_status, media_cpl_target, media_cpl_line, media_cpl_fill, media_cpl_fill_line}),
    .fill       (),
    .credit     (walk_cpl_credit)
  );

  assign media_cpl_addr      = {media_cpl_line, 6'b0};
  assign media_cpl_fill_addr = {media_cpl_fill_line, 6'b0};

  // Merge commands and flash page releases, two credits
  localparam int MERGE_W = 1 + CTX_W + FPAGE_W + FRAME_W + LINES;

  logic               walk_merge_valid;
  logic               walk_merge_credit;
  logic               walk_merge_release;
  logic [CTX_W-1:0]   walk_merge_id;
  logic [FPAGE_W-1:0] walk_merge_flash_page;
  logic [FRAME_W-1:0] walk_merge_frame;
  logic [LINES-1:0]   walk_merge_map;

  rme_port_queue #(
    .WIDTH (MERGE_W),
    .DEPTH (2)
  ) u_merge_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (walk_merge_valid),
    .push_data  ({walk_merge_release, walk_merge_id, walk_merge_flash_page, walk_merge_frame, walk_merge_map}),
    .pop        (media_merge_valid && media_merge_ready),
    .head_valid (media_merge_valid),
    .head_data  ({media_merge_release, media_merge_id, media_merge_flash_page, media_merge_frame, media_merge_map}),
    .fill       (),
    .credit     (walk_merge_credit)
  );

  logic               mdone_valid;
  logic [CTX_W-1:0]   mdone_id;
  logic [FPAGE_W-1:0] mdone_flash_page;
  logic               mdone_error;

  rme_merge_done u_merge_done (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .media_mdone_valid      (media_mdone_valid),
    .media_mdone_ready      (media_mdone_ready),
    .media_mdone_id         (media_mdone_id),
    .media_mdone_flash_page (media_mdone_flash_page),
    .media_mdone_error      (media_mdone_error),
    .mdone_valid            (mdone_valid),
    .mdone_id               (mdone_id),
    .mdone_flash_page       (mdone_flash_page),
    .mdone_error            (mdone_error)
  );

  // Walk engine

  logic [ADDR_W-1:0]  cfg_l1_base;
  logic               cfg_merge_valid;
  logic [PAGE_W-1:0]  cfg_merge_page;
  logic               frame_valid;
  logic [FRAME_W-1:0] frame_number;

  logic [ADDR_W-1:0]     walk_awaddr;
  logic [2:0]            walk_awsize;
  logic [AXI_DATA_W-1:0] walk_wdata;

  rme_walk u_walk (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_head_q[NUM_BANKS]),
    .scan_out         (walk_scan_out),
    .miss_valid       (miss_valid),
    .miss_bank        (miss_bank),
    .miss_kind        (miss_kind),
    .miss_tag         (miss_tag),
    .miss_page        (miss_page),
    .miss_line        (miss_line),
    .miss_write       (miss_write),
    .miss_way         (miss_way),
    .miss_hit         (miss_hit),
    .miss_ok          (miss_ok),
    .miss_alloc       (miss_alloc),
    .miss_wseq        (miss_wseq),
    .miss_seq         (miss_seq),
    .miss_scrub       (miss_scrub),
    .miss_ctx         (miss_ctx),
    .miss_room        (miss_room),
    .up_valid         (walk_up_valid),
    .up_credit        (walk_up_credit),
    .up_bank          (walk_up_bank),
    .up_ctx           (walk_up_ctx),
    .up_op            (walk_up_op),
    .up_page          (walk_up_page),
    .up_wr_pe         (walk_up_wr_pe),
    .up_pe_valid      (walk_up_pe_valid),
    .up_entry         (walk_up_entry),
    .up_wr_lm         (walk_up_wr_lm),
    .up_lm_valid      (walk_up_lm_valid),
    .up_map           (walk_up_map),
    .up_frame         (walk_up_frame),
    .up_seq           (walk_up_seq),
    .up_wseq          (walk_up_wseq),
    .cpl_valid        (walk_cpl_valid),
    .cpl_credit       (walk_cpl_credit),
    .cpl_tag          (walk_cpl_tag),
    .cpl_status       (walk_cpl_status),
    .cpl_target       (walk_cpl_target),
    .cpl_addr         (walk_cpl_addr),
    .cpl_fill         (walk_cpl_fill),
    .cpl_fill_addr    (walk_cpl_fill_addr),
    .merge_valid      (walk_merge_valid),
    .merge_credit     (walk_merge_credit),
    .merge_release    (walk_merge_release),
    .merge_id         (walk_merge_id),
    .merge_flash_page (walk_merge_flash_page),
    .merge_frame      (walk_merge_frame),
    .merge_map        (walk_merge_map),
    .mdone_valid      (mdone_valid),
    .mdone_id         (mdone_id),
    .mdone_flash_page (mdone_flash_page),
    .mdone_error      (mdone_error),
    .dram_awvalid     (dram_awvalid),
    .dram_awready     (dram_awready),
    .dram_awid        (dram_awid),
    .dram_awaddr      (walk_awaddr),
    .dram_awlen       (),
    .dram_awsize      (walk_awsize),
    .dram_awburst     (),
    .dram_wvalid      (dram_wvalid),
    .dram_wready      (dram_wready),
    .dram_wdata       (walk_wdata),
    .dram_wstrb       (dram_wstrb),
    .dram_wlast       (),
    .dram_bvalid      (dram_bvalid),
    .dram_bready      (dram_bready),
    .dram_bid         (dram_bid),
    .dram_bresp       (dram_bresp),
    .dram_arvalid     (dram_arvalid),
    .dram_arready     (dram_arready),
    .dram_arid        (dram_arid),
    .dram_araddr      (dram_araddr),
    .dram_arlen       (),
    .dram_arsize      (dram_arsize),
    .dram_arburst     (),
    .dram_rvalid      (dram_rvalid),
    .dram_rready      (dram_rready),
    .dram_rid         (dram_rid),
    .dram_rdata       (dram_rdata),
    .dram_rresp       (dram_rresp),
    .dram_rlast       (dram_rlast),
    .cfg_l1_base      (cfg_l1_base),
    .cfg_merge_valid  (cfg_merge_valid),
    .cfg_merge_page   (cfg_merge_page),
    .frame_valid      (frame_valid),
    .frame_number     (frame_number),
    .stat_ready       (stat_ready),
    .stat_frame_done  (stat_frame_done),
    .stat_frame_ok    (stat_frame_ok),
    .stat_merge_done  (stat_merge_done),
    .stat_merge_ok    (stat_merge_ok),
    .stat_write_fail  (stat_write_fail),
    .stat_fail_page   (stat_fail_page),
    .stat_read_error  (stat_read_error),
    .stat_frames      (stat_frames)
  );

  // Fixed AXI4 fields
  // Every table access is one aligned beat, and the reserved bits of a page
  // entry (bit 31) and of a line-map record (bits 127:92) are written as
  // zero. The walk engine drives these bits with constants and its abstract
  // has no timing arc for them, so the ports are tied here and those pins of
  // u_walk are left open. The dram_wdata bits are bit 31 of the words on
  // byte lanes 8 and 12 of each half, reserved in both record kinds.
  localparam logic [1:0]            AXI_BURST_INCR = 2'b01;
  localparam logic [AXI_DATA_W-1:0] WDATA_RESERVED = {2{1'b1, 31'b0, 1'b1, 95'b0}};

  assign dram_awaddr  = {walk_awaddr[ADDR_W-1:2], 2'b00};
  assign dram_awlen   = 8'd0;
  assign dram_awsize  = {walk_awsize[2:1], 1'b0};
  assign dram_awburst = AXI_BURST_INCR;
  assign dram_wdata   = walk_wdata & ~WDATA_RESERVED;
  assign dram_wlast   = 1'b1;
  assign dram_arlen   = 8'd0;
  assign dram_arburst = AXI_BURST_INCR;

  // Control

  rme_control u_control (
    .clk             (clk),
    .clk_lite        (clk_lite),
    .core_rst_n      (core_rst_n),
    .lite_phase      (lite_phase),
    .ctl_aresetn     (ctl_aresetn),
    .ctl_awvalid     (ctl_awvalid),
    .ctl_awready     (ctl_awready),
    .ctl_awaddr      (ctl_awaddr),
    .ctl_wvalid      (ctl_wvalid),
    .ctl_wready      (ctl_wready),
    .ctl_wdata       (ctl_wdata),
    .ctl_wstrb       (ctl_wstrb),
    .ctl_bvalid      (ctl_bvalid),
    .ctl_bready      (ctl_bready),
    .ctl_bresp       (ctl_bresp),
    .ctl_arvalid     (ctl_arvalid),
    .ctl_arready     (ctl_arready),
    .ctl_araddr      (ctl_araddr),
    .ctl_rvalid      (ctl_rvalid),
    .ctl_rready      (ctl_rready),
    .ctl_rdata       (ctl_rdata),
    .ctl_rresp       (ctl_rresp),
    .ctl_irq         (ctl_irq),
    .st_ready        (st_ready_q),
    .st_fenced       (st_fenced_q),
    .st_ecc_single   (st_ecc_single_q),
    .st_ecc_double   (st_ecc_double_q),
    .stat_ready      (stat_ready_q),
    .stat_frame_done (stat_frame_done_q),
    .stat_frame_ok   (stat_frame_ok_q),
    .stat_merge_done (stat_merge_done_q),
    .stat_merge_ok   (stat_merge_ok_q),
    .stat_write_fail (stat_write_fail_q),
    .stat_fail_page  (stat_fail_page_q),
    .stat_read_error (stat_read_error_q),
    .stat_frames     (stat_frames_q),
    .cfg_l1_base     (cfg_l1_base),
    .cfg_merge_valid (cfg_merge_valid),
    .cfg_merge_page  (cfg_merge_page),
    .frame_valid     (frame_valid),
    .frame_number    (frame_number),
    .inject_armed    (inject_armed),
    .inject_double   (inject_double),
    .inject_line_map (inject_line_map),
    .inject_bank     (inject_bank),
    .inject_applied  (inject_applied)
  );

endmodule
