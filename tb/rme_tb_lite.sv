// AXI4-Lite master on the ctl_ port, clocked by the clk_lite edges that lite_phase marks
module rme_tb_lite
  import rme_pkg::*;
  import rme_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_phase,

  input  logic        ctl_aresetn,
  output logic        ctl_awvalid,
  input  logic        ctl_awready,
  output logic [11:0] ctl_awaddr,
  output logic        ctl_wvalid,
  input  logic        ctl_wready,
  output logic [31:0] ctl_wdata,
  output logic [3:0]  ctl_wstrb,
  input  logic        ctl_bvalid,
  output logic        ctl_bready,
  input  logic [1:0]  ctl_bresp,
  output logic        ctl_arvalid,
  input  logic        ctl_arready,
  output logic [11:0] ctl_araddr,
  input  logic        ctl_rvalid,
  output logic        ctl_rready,
  input  logic [31:0] ctl_rdata,
  input  logic [1:0]  ctl_rresp
);

  lite_op_t        op;
  bit              busy = 0;
  int              ticket = 0;
  bit              aw_done = 0;
  bit              w_done = 0;
  bit              ar_done = 0;
  int              aw_wait = 0;
  int              w_wait = 0;
  int              ar_wait = 0;
  longint unsigned started = 0;
  bit              lite_edge = 0;
  bit              b_held = 0;
  logic [1:0]      b_held_resp = '0;
  bit              r_held = 0;
  logic [33:0]     r_held_payload = '0;
  bit              start_allowed = 0;
  longint unsigned next_edge = 0;

  bit trace = $test$plusargs("trace");

  function automatic void finish(logic [31:0] data, logic [1:0] resp, bit aborted);
    if (trace)
      bench::note($sformatf("register %s %03h %08h: resp %0d%s", bench::choice(op.write, "write", "read"), op.address,
                            op.write ? op.data : data, resp, bench::choice(aborted, " (aborted)", "")));
    lite_rdata[ticket] = data;
    lite_resp[ticket] = resp;
    lite_aborted[ticket] = aborted;
    busy = 0;
  endfunction

  always @(posedge clk) begin
    lite_edge = lite_phase;
    next_edge = cycle + 1;
    start_allowed = next_edge >= lite_start_at;
    if (!rst_n || !ctl_aresetn) begin
      if (busy)
        finish('0, 2'b11, 1);
      b_held = 0;
      r_held = 0;
    end else if (lite_edge) begin
      // responses only for a transfer whose request was taken
      if (ctl_bvalid && !(busy && op.write && aw_done && w_done))
        bench::error("ctl_bvalid with no write outstanding");
      if (ctl_rvalid && !(busy && !op.write && ar_done))
        bench::error("ctl_rvalid with no read outstanding");
      if (b_held && (!ctl_bvalid || ctl_bresp != b_held_resp))
        bench::error("ctl_b changed while valid and not ready");
      if (r_held && (!ctl_rvalid || {ctl_rdata, ctl_rresp} != r_held_payload))
        bench::error("ctl_r changed while valid and not ready");
      b_held = ctl_bvalid && !ctl_bready;
      b_held_resp = ctl_bresp;
      r_held = ctl_rvalid && !ctl_rready;
      r_held_payload = {ctl_rdata, ctl_rresp};

      if (busy && ctl_bvalid && ctl_bready && op.write && aw_done && w_done)
        finish('0, ctl_bresp, 0);
      if (busy && ctl_rvalid && ctl_rready && !op.write && ar_done)
        finish(ctl_rdata, ctl_rresp, 0);

      if (busy && ctl_awvalid && ctl_awready)
        aw_done = 1;
      if (busy && ctl_wvalid && ctl_wready)
        w_done = 1;
      if (busy && op.write && aw_done && w_done && (ctl_awvalid || ctl_wvalid)) begin
        lite_write_cycle = cycle;
        if (op.address == REG_MERGE && op.strobe == 4'hF)
          rme_tb_score::scoreboard::note_merge_request(op.data[PAGE_W-1:0]);
      end
      if (busy && ctl_arvalid && ctl_arready)
        ar_done = 1;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (ar_wait > 0)
        ar_wait--;
    end
    if (busy && cycle - started > 4000) begin
      bench::error($sformatf("AXI4-Lite %s of %03h not answered in 4000 cycles",
                             bench::choice(op.write, "write", "read"), op.address));
      finish('0, 2'b11, 1);
    end
  end

  always @(negedge clk) begin
    if (!rst_n || !ctl_aresetn) begin
      ctl_awvalid <= 1'b0;
      ctl_wvalid <= 1'b0;
      ctl_arvalid <= 1'b0;
      ctl_bready <= 1'b0;
      ctl_rready <= 1'b0;
    end else begin
      if (!busy && lite_queue.size() > 0 && (int'(lite_queue[0].ticket) != lite_start_ticket || start_allowed)) begin
        op = lite_queue.pop_front();
        ticket = int'(op.ticket);
        busy = 1;
        aw_done = 0;
        w_done = 0;
        ar_done = 0;
        aw_wait = bench::random_below(3);
        w_wait = bench::random_below(3);
        ar_wait = bench::random_below(2);
        started = cycle;
        if (ticket == lite_start_ticket) begin
          aw_wait = 0;
          w_wait = 0;
          ar_wait = 0;
          lite_started_at = next_edge;
          lite_start_ticket = -1;
        end
      end
      ctl_awvalid <= busy && op.write && !aw_done && aw_wait == 0;
      ctl_awaddr <= op.address;
      ctl_wvalid <= busy && op.write && !w_done && w_wait == 0;
      ctl_wdata <= op.data;
      ctl_wstrb <= op.strobe;
      ctl_arvalid <= busy && !op.write && !ar_done && ar_wait == 0;
      ctl_araddr <= op.address;
      if (lite_edge) begin
        ctl_bready <= bench::chance(lite_ready_percent);
        ctl_rready <= bench::chance(lite_ready_percent);
      end
    end
  end

endmodule
