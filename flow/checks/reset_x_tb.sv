// Four-state reset simulation of the RTL from an unknown start
`timescale 1ns/10ps
module reset_x_tb;
  import rme_pkg::*;

  // Minimum lengths of the resets, the clk edges from rst_n to an output's
  // register through the reset stages, and the cycles watched afterwards
  localparam int RST_CYCLES = 8;
  localparam int LITE_EDGES = 2;
  localparam int RST_REACH  = 4;
  localparam int AFTER      = 400;
  localparam int CONTROLS   = 17;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_aresetn = 1'b1;

  // The first accesses after a reset
  logic               host_req_valid = 1'b0;
  logic [ADDR_W-1:0]  host_req_addr = '0;
  logic [TAG_W-1:0]   host_req_tag = '0;
  logic               ctl_arvalid = 1'b0;
  logic [11:0]        ctl_araddr = REG_STATUS;
  logic               ctl_rready = 1'b0;
  logic               ctl_awvalid = 1'b0;
  logic [11:0]        ctl_awaddr = '0;
  logic               ctl_wvalid = 1'b0;
  logic [31:0]        ctl_wdata = '0;

  // DRAM reads, answered with SLVERR in the cases from a running state
  logic                dram_answers = 1'b0;
  logic                dram_rvalid = 1'b0;
  logic [AXI_ID_W-1:0] dram_rid = '0;
  wire [AXI_ID_W-1:0]  dram_arid;

  always #0.5 clk = ~clk;

  // Control outputs: every valid and ready, ctl_irq and lite_phase
  wire lite_phase;
  wire host_req_ready;
  wire media_req_valid;
  wire media_cpl_valid;
  wire media_merge_valid;
  wire media_mdone_ready;
  wire dram_awvalid;
  wire dram_wvalid;
  wire dram_bready;
  wire dram_arvalid;
  wire dram_rready;
  wire ctl_awready;
  wire ctl_wready;
  wire ctl_bvalid;
  wire ctl_arready;
  wire ctl_rvalid;
  wire ctl_irq;

  // Fields that must be known while their valid is high
  wire              media_req_resolved;
  wire [1:0]        media_req_status;
  wire              media_req_target;
  wire [TAG_W-1:0]  media_req_tag;
  wire [31:0]       ctl_rdata;
  wire [1:0]        ctl_rresp;

  wire [7:0]        scan_out;

  // Every other input is held low: nothing else is offered, and nothing is
  // taken from the block. scan_in is left unknown, since function mode must
  // ignore it.
  rme dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .lite_phase             (lite_phase),
    .scan_en                (1'b0),
    .scan_in                (8'hxx),
    .scan_out               (scan_out),
    .host_req_valid         (host_req_valid),
    .host_req_ready         (host_req_ready),
    .host_req_addr          (host_req_addr),
    .host_req_tag           (host_req_tag),
    .host_req_opcode        ('0),
    .host_req_data          ('0),
    .host_req_be            ('0),
    .media_req_valid        (media_req_valid),
    .media_req_resolved     (media_req_resolved),
    .media_req_status       (media_req_status),
    .media_req_target       (media_req_target),
    .media_req_addr         (),
    .media_req_tag          (media_req_tag),
    .media_req_opcode       (),
    .media_req_data         (),
    .media_req_be           (),
    .media_req_credit       (1'b0),
    .media_cpl_valid        (media_cpl_valid),
    .media_cpl_ready        (1'b0),
    .media_cpl_tag          (),
    .media_cpl_status       (),
    .media_cpl_target       (),
    .media_cpl_addr         (),
    .media_cpl_fill         (),
    .media_cpl_fill_addr    (),
    .media_merge_valid      (media_merge_valid),
    .media_merge_ready      (1'b0),
    .media_merge_release    (),
    .media_merge_id         (),
    .media_merge_flash_page (),
    .media_merge_frame      (),
    .media_merge_map        (),
    .media_mdone_valid      (1'b0),
    .media_mdone_ready      (media_mdone_ready),
    .media_mdone_id         ('0),
    .media_mdone_flash_page ('0),
    .media_mdone_error      (1'b0),
    .dram_awvalid           (dram_awvalid),
    .dram_awready           (1'b0),
    .dram_awid              (),
    .dram_awaddr            (),
    .dram_awlen             (),
    .dram_awsize            (),
    .dram_awburst           (),
    .dram_wvalid            (dram_wvalid),
    .dram_wready            (1'b0),
    .dram_wdata             (),
    .dram_wstrb             (),
    .dram_wlast             (),
    .dram_bvalid            (1'b0),
    .dram_bready            (dram_bready),
    .dram_bid               ('0),
    .dram_bresp             ('0),
    .dram_arvalid           (dram_arvalid),
    .dram_arready           (dram_answers && !dram_rvalid),
    .dram_arid              (dram_arid),
    .dram_araddr            (),
    .dram_arlen             (),
    .dram_arsize            (),
    .dram_arburst           (),
    .dram_rvalid            (dram_rvalid),
    .dram_rready            (dram_rready),
    .dram_rid               (dram_rid),
    .dram_rdata             ('0),
    .dram_rresp             (2'b10),
    .dram_rlast             (1'b1),
    .ctl_aresetn            (ctl_aresetn),
    .ctl_awvalid            (ctl_awvalid),
    .ctl_awready            (ctl_awready),
    .ctl_awaddr             (ctl_awaddr),
    .ctl_wvalid             (ctl_wvalid),
    .ctl_wready             (ctl_wready),
    .ctl_wdata              (ctl_wdata),
    .ctl_wstrb              (4'hF),
    .ctl_bvalid             (ctl_bvalid),
    .ctl_bready             (1'b0),
    .ctl_bresp              (),
    .ctl_arvalid            (ctl_arvalid),
    .ctl_arready            (ctl_arready),
    .ctl_araddr             (ctl_araddr),
    .ctl_rvalid             (ctl_rvalid),
    .ctl_rready             (ctl_rready),
    .ctl_rdata              (ctl_rdata),
    .ctl_rresp              (ctl_rresp),
    .ctl_irq                (ctl_irq)
  );

  // The partitions' RTL drives scan_out low, but in their released netlists
  // a chain can end in a port register without reset, which holds X after
  // rst_n until traffic starts. Their scan_out pins are forced to X, so the
  // top's tail registers are checked against that.
  initial begin
    force dut.u_bank0.scan_out = 1'bx;
    force dut.u_bank1.scan_out = 1'bx;
    force dut.u_bank2.scan_out = 1'bx;
    force dut.u_bank3.scan_out = 1'bx;
    force dut.u_walk.scan_out = 1'bx;
  end

  // Counted outputs. The masks mark the outputs that each reset holds low.
  // lite_phase is held high by rst_n and checked apart.
  localparam logic [CONTROLS-1:0] HELD_BY_RST = 17'h0FFFF;
  localparam logic [CONTROLS-1:0] HELD_BY_CTL = 17'h0FC00;

  wire [CONTROLS-1:0] controls = {lite_phase, ctl_irq, ctl_rvalid, ctl_arready, ctl_bvalid, ctl_wready,
                                  ctl_awready, dram_rready, dram_arvalid, dram_bready, dram_wvalid,
                                  dram_awvalid, media_mdone_ready, media_merge_valid, media_cpl_valid,
                                  media_req_valid, host_req_ready};

  function automatic string name(input int index);
    case (index)
      0:       return "host_req_ready";
      1:       return "media_req_valid";
      2:       return "media_cpl_valid";
      3:       return "media_merge_valid";
      4:       return "media_mdone_ready";
      5:       return "dram_awvalid";
      6:       return "dram_wvalid";
      7:       return "dram_bready";
      8:       return "dram_arvalid";
      9:       return "dram_rready";
      10:      return "ctl_awready";
      11:      return "ctl_wready";
      12:      return "ctl_bvalid";
      13:      return "ctl_arready";
      14:      return "ctl_rvalid";
      15:      return "ctl_irq";
      default: return "lite_phase";
    endcase
  endfunction

  int failures = 0;
  int unknown = 0;
  int scan_findings = 0;
  int ready_cycle = -1;
  int rst_edges = 0;
  int lite_reset_edges = 0;
  int reset_edges = 0;
  int control_due_edge = 0;
  int requests_out = 0;
  int reads_done = 0;
  logic after_lite_edge = 1'b0;
  logic last_lite_phase = 1'bx;
  string scenario;

  // Edges so far of each reset, and of either. A clk_lite edge is a clk
  // edge that ends a cycle with lite_phase high. control_due_edge is the
  // edge from which the ctl_ outputs must be low: the first clk_lite edge
  // with ctl_aresetn low, or the first at or after the fourth with rst_n
  // low. An edge with lite_phase unknown may be a clk_lite edge, so it
  // counts as one.
  always @(posedge clk) begin
    after_lite_edge <= lite_phase === 1'b1;
    rst_edges <= rst_n ? 0 : rst_edges + 1;
    if (ctl_aresetn)
      lite_reset_edges <= 0;
    else if (lite_phase === 1'b1)
      lite_reset_edges <= lite_reset_edges + 1;
    if (rst_n && ctl_aresetn) begin
      reset_edges <= 0;
      control_due_edge <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (control_due_edge == 0 && lite_phase !== 1'b0 &&
          ((!rst_n && rst_edges + 1 >= RST_REACH) || (!ctl_aresetn && lite_phase === 1'b1)))
        control_due_edge <= reset_edges + 1;
    end
    last_lite_phase <= lite_phase;
  end

  // Every output that a reset holds low is 0 once the reset has reached
  // it, as the "Resets" section of the Elbert-RME specification gives: the
  // clk outputs by the fourth clk edge of rst_n, through the three reset
  // stages and the output's own register, and the ctl_ outputs from
  // control_due_edge. Unknown counts as a miss.
  int reach_findings = 0;

  function automatic string edge_kind(input logic phase);
    if (phase === 1'b1)
      return "a clk_lite edge";
    if (phase === 1'b0)
      return "not a clk_lite edge";
    return "with lite_phase unknown";
  endfunction

  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] !== 1'b0 &&
          (HELD_BY_CTL[i] ? control_due_edge != 0 : HELD_BY_RST[i] && rst_edges >= RST_REACH)) begin
        if (reach_findings < 10)
          $display("RESET FAIL %s is %b in reset, %0d clk edges after rst_n fell, %0d clk_lite edges after ctl_aresetn fell, edge %0d %s, due from edge %0d",
                   name(i), controls[i], rst_edges, lite_reset_edges, reset_edges, edge_kind(last_lite_phase),
                   HELD_BY_CTL[i] ? control_due_edge : RST_REACH);
        reach_findings++;
      end
    end
  end

  // The edge of the reset at which each watched output went low
  logic [CONTROLS-1:0] watched = '0;
  int low_edge [CONTROLS];

  always @(negedge clk)
    for (int i = 0; i < CONTROLS; i++)
      if (watched[i] && low_edge[i] == 0 && reset_edges > 0 && controls[i] === 1'b0)
        low_edge[i] = reset_edges;

  task automatic watch_outputs(input logic [CONTROLS-1:0] held);
    for (int i = 0; i < CONTROLS; i++) begin
      watched[i] = controls[i] === 1'b1 && held[i];
      low_edge[i] = 0;
    end
  endtask

  // Called at the negedge that ends the reset, so the levels of this
  // negedge are taken here as well
  task automatic report_edges(input int due_edge);
    int latest;
    logic all_low;
    latest = 0;
    all_low = 1'b1;
    for (int i = 0; i < CONTROLS; i++) begin
      if (watched[i]) begin
        if (low_edge[i] == 0 && controls[i] === 1'b0)
          low_edge[i] = reset_edges;
        if (low_edge[i] == 0)
          $display("RESET EDGE %s high before the reset, not low by edge %0d, due from edge %0d", name(i),
                   reset_edges, HELD_BY_CTL[i] ? due_edge : RST_REACH);
        else
          $display("RESET EDGE %s high before the reset, low from edge %0d, due from edge %0d", name(i), low_edge[i],
                   HELD_BY_CTL[i] ? due_edge : RST_REACH);
        if (HELD_BY_CTL[i]) begin
          all_low &= low_edge[i] != 0;
          latest = low_edge[i] > latest ? low_edge[i] : latest;
        end
      end
    end
    if (all_low)
      $display("RESET CONTROL low from edge %0d, due from edge %0d", latest, due_edge);
    else
      $display("RESET CONTROL not all low, due from edge %0d", due_edge);
    watched = '0;
  endtask

  // scan_out in function mode: 0 from the fourth clk edge of rst_n, and bit
  // 7 from the first clk_lite edge after that or the first with ctl_aresetn
  // low
  task automatic scan_finding(input int chain, input string when);
    if (scan_findings < 10)
      $display("RESET FAIL scan_out[%0d] is %b %s", chain, scan_out[chain], when);
    scan_findings++;
  endtask

  always @(negedge clk)
    for (int chain = 0; chain < 8; chain++)
      if (scan_out[chain] !== 1'b0 &&
          (rst_edges >= RST_REACH + (chain == 7 ? 1 : 0) || (chain == 7 && lite_reset_edges >= 1)))
        scan_finding(chain, $sformatf("in reset, %0d edges after rst_n fell", rst_edges));

  // The first accesses leave with known fields
  always @(negedge clk) begin
    if (media_req_valid === 1'b1) begin
      requests_out++;
      if (^{media_req_resolved, media_req_status, media_req_target, media_req_tag} === 1'bx) begin
        $display("RESET FAIL media_req_ fields unknown: resolved %b, status %b, target %b, tag %h",
                 media_req_resolved, media_req_status, media_req_target, media_req_tag);
        failures++;
      end
    end
    if (ctl_rvalid === 1'b1 && ctl_rready && lite_phase === 1'b1) begin
      reads_done++;
      if (^{ctl_rdata, ctl_rresp} === 1'bx) begin
        $display("RESET FAIL STATUS read unknown: rdata %h, rresp %b", ctl_rdata, ctl_rresp);
        failures++;
      end
    end
  end

  // Levels in the last cycle of a reset
  task automatic check_held(input string reset, input logic [CONTROLS-1:0] held, input logic lite_level);
    for (int i = 0; i < CONTROLS; i++) begin
      if (held[i] && controls[i] !== 1'b0) begin
        $display("RESET FAIL %s is %b at the end of %s, not low", name(i), controls[i], reset);
        failures++;
      end
    end
    if (lite_level !== 1'bx && lite_phase !== lite_level) begin
      $display("RESET FAIL lite_phase is %b at the end of %s, not %b", lite_phase, reset, lite_level);
      failures++;
    end
    for (int chain = 0; chain < 8; chain++)
      if (scan_out[chain] !== 1'b0)
        scan_finding(chain, {"at the end of ", reset, ", not 0"});
  endtask

  // Every counted output known, and every scan_out 0, in every cycle after
  // the reset
  task automatic check_known(input string reset, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown < 10)
            $display("RESET FAIL %s is %b %0d cycles after %s", name(i), controls[i], n, reset);
          unknown++;
        end
      end
      for (int chain = 0; chain < 8; chain++)
        if (scan_out[chain] !== 1'b0)
          scan_finding(chain, $sformatf("%0d cycles after %s", n, reset));
      if (ready_cycle < 0 && host_req_ready === 1'b1)
        ready_cycle = n;
      @(negedge clk);
    end
  endtask

  // One read to each bank, offered from the first cycle after the reset and
  // held until taken. Page p is in bank p.
  task automatic host_requests();
    for (int page = 0; page < NUM_BANKS; page++) begin
      host_req_valid = 1'b1;
      host_req_addr = ADDR_W'(page) << 12;
      host_req_tag = TAG_W'(page);
      while (host_req_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    host_req_valid = 1'b0;
  endtask

  // A STATUS read, whose AXI4-Lite signals change only after clk_lite edges
  task automatic status_read();
    while (!after_lite_edge)
      @(negedge clk);
    ctl_arvalid = 1'b1;
    ctl_rready = 1'b1;
    while (!(ctl_arready === 1'b1 && lite_phase === 1'b1))
      @(negedge clk);
    @(negedge clk);
    ctl_arvalid = 1'b0;
  endtask

  // A register write, whose response then waits with ctl_bready low
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic aw_taken;
    logic w_taken;
    int cycles;
    while (!after_lite_edge)
      @(negedge clk);
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    cycles = 0;
    while ((ctl_awvalid || ctl_wvalid) && cycles < 100) begin
      aw_taken = lite_phase === 1'b1 && ctl_awvalid && ctl_awready === 1'b1;
      w_taken = lite_phase === 1'b1 && ctl_wvalid && ctl_wready === 1'b1;
      @(negedge clk);
      if (aw_taken)
        ctl_awvalid = 1'b0;
      if (w_taken)
        ctl_wvalid = 1'b0;
      cycles++;
    end
    if (ctl_awvalid || ctl_wvalid) begin
      $display("RESET FAIL register write to %h not taken in %0d cycles", address, cycles);
      failures++;
      ctl_awvalid = 1'b0;
      ctl_wvalid = 1'b0;
    end
  endtask

  // DRAM reads in the cases from a running state, answered one at a time
  // with SLVERR, so that each walk ends in a read error. rst_n drops an
  // answer still due, as it resets the DRAM controller's port.
  always @(posedge clk)
    if (!rst_n)
      dram_rvalid <= 1'b0;
    else if (dram_rvalid && dram_rready === 1'b1)
      dram_rvalid <= 1'b0;
    else if (!dram_rvalid && dram_answers && dram_arvalid === 1'b1) begin
      dram_rvalid <= 1'b1;
      dram_rid <= dram_arid;
    end

  // A known running state: a full rst_n, the first accesses, and then
  // IRQ_ENABLE written so that their read errors raise ctl_irq. The write's
  // response is left waiting, and the AXI4-Lite readies are high. The
  // reset then starts on the clk negedge whose next edge is a clk_lite edge
  // or is not, as first_on_lite asks.
  task automatic running_state(input logic first_on_lite);
    int cycles;
    dram_answers = 1'b1;
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    after_reset("the first rst_n");
    register_write(REG_IRQ_ENABLE, 32'hF);
    cycles = 0;
    while (!(ctl_bvalid === 1'b1 && ctl_irq === 1'b1 && ctl_awready === 1'b1 && ctl_arready === 1'b1) &&
           cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (lite_phase !== first_on_lite)
      @(negedge clk);
    if (!(lite_phase === first_on_lite && ctl_bvalid === 1'b1 && ctl_irq === 1'b1 && ctl_awready === 1'b1 &&
          ctl_wready === 1'b1 && ctl_arready === 1'b1)) begin
      $display("RESET FAIL no running state: lite_phase %b, ctl_bvalid %b, ctl_irq %b, ctl_awready %b, ctl_wready %b, ctl_arready %b",
               lite_phase, ctl_bvalid, ctl_irq, ctl_awready, ctl_wready, ctl_arready);
      failures++;
    end
    ready_cycle = -1;
  endtask

  // After a reset: the outputs watched while the first accesses go through
  task automatic after_reset(input string reset);
    requests_out = 0;
    reads_done = 0;
    fork
      host_requests();
      status_read();
    join_none
    check_known(reset, AFTER);
    disable fork;
    if (requests_out != NUM_BANKS || reads_done != 1) begin
      $display("RESET FAIL after %s, %0d of %0d requests left and %0d of 1 STATUS reads ended",
               reset, requests_out, NUM_BANKS, reads_done);
      failures++;
    end
  endtask

  task automatic lite_edges(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      if (lite_phase !== 1'b0 && lite_phase !== 1'b1) begin
        $display("RESET FAIL lite_phase is %b while ctl_aresetn is applied", lite_phase);
        failures++;
        return;
      end
      if (lite_phase)
        seen++;
      @(negedge clk);
    end
  endtask

  // The control domain in an unknown state
  task automatic lite_unknown();
`include "reset_x_lite.svh"
  endtask

  // Each reset starts and ends at a clk negedge, and is applied for exactly
  // its minimum length. A case from a running state is named after its
  // reset, with _running_lite when the first edge of the reset is a
  // clk_lite edge and _running_core when it is not.
  string reset_name = "";
  logic first_on_lite = 1'bx;

  initial begin
    if (!$value$plusargs("reset=%s", scenario))
      scenario = "";
    if (scenario.len() > 13) begin
      if (scenario.substr(scenario.len() - 13, scenario.len() - 1) == "_running_lite")
        first_on_lite = 1'b1;
      else if (scenario.substr(scenario.len() - 13, scenario.len() - 1) == "_running_core")
        first_on_lite = 1'b0;
      if (first_on_lite !== 1'bx)
        reset_name = scenario.substr(0, scenario.len() - 14);
    end
    @(negedge clk);

    // rst_n alone, from every register unknown
    if (scenario == "rst_n") begin
      rst_n = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      check_held("rst_n", HELD_BY_RST, 1'b1);
      rst_n = 1'b1;
      after_reset("rst_n");

    // Both, released on one edge, from every register unknown
    end else if (scenario == "both") begin
      rst_n = 1'b0;
      ctl_aresetn = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      check_held("both resets", HELD_BY_RST, 1'b1);
      rst_n = 1'b1;
      ctl_aresetn = 1'b1;
      after_reset("both resets");

    // Both, with ctl_aresetn ending two clk_lite edges after rst_n
    end else if (scenario == "both_lite_later") begin
      rst_n = 1'b0;
      ctl_aresetn = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      check_held("rst_n", HELD_BY_RST, 1'b1);
      rst_n = 1'b1;
      lite_edges(LITE_EDGES);
      check_held("the later ctl_aresetn", HELD_BY_CTL, 1'bx);
      ctl_aresetn = 1'b1;
      after_reset("the later ctl_aresetn");

    // ctl_aresetn alone. Nothing clocks the control domain before rst_n, so
    // rst_n starts the block, and then every clk_lite register is made
    // unknown in the cycle before the first clk_lite edge of ctl_aresetn.
    end else if (scenario == "ctl_aresetn") begin
      rst_n = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (AFTER) @(negedge clk);
      while (lite_phase !== 1'b1)
        @(negedge clk);
      lite_unknown();
      ctl_aresetn = 1'b0;
      lite_edges(LITE_EDGES);
      check_held("ctl_aresetn", HELD_BY_CTL, 1'bx);
      ctl_aresetn = 1'b1;
      after_reset("ctl_aresetn");

    // rst_n alone from a running state
    end else if (reset_name == "rst_n") begin
      running_state(first_on_lite);
      watch_outputs(HELD_BY_RST);
      rst_n = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      check_held("rst_n", HELD_BY_RST, 1'b1);
      report_edges(control_due_edge);
      rst_n = 1'b1;
      after_reset("rst_n");

    // Both, released on one edge, from a running state
    end else if (reset_name == "both") begin
      running_state(first_on_lite);
      watch_outputs(HELD_BY_RST);
      rst_n = 1'b0;
      ctl_aresetn = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      check_held("both resets", HELD_BY_RST, 1'b1);
      report_edges(control_due_edge);
      rst_n = 1'b1;
      ctl_aresetn = 1'b1;
      after_reset("both resets");

    // ctl_aresetn alone from a running state, with the control domain known
    end else if (reset_name == "ctl_aresetn") begin
      running_state(first_on_lite);
      watch_outputs(HELD_BY_CTL);
      ctl_aresetn = 1'b0;
      lite_edges(LITE_EDGES);
      check_held("ctl_aresetn", HELD_BY_CTL, 1'bx);
      report_edges(control_due_edge);
      ctl_aresetn = 1'b1;
      after_reset("ctl_aresetn");

    end else begin
      $display("RESET FAIL no such reset: %s", scenario);
      failures++;
    end

    failures += unknown + scan_findings + reach_findings;
    $display("RESET READY host_req_ready high %0d cycles after the release", ready_cycle);
    if (failures == 0)
      $display("RESET PASS %s", scenario);
    else
      $display("RESET FAIL %s, %0d findings", scenario, failures);
    $finish;
  end

endmodule
