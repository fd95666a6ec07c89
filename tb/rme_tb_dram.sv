// Device DRAM model on the AXI4 port of rme, which holds the page tables
module rme_tb_dram
  import rme_pkg::*;
  import rme_tb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dram_awvalid,
  output logic                    dram_awready,
  input  logic [AXI_ID_W-1:0]     dram_awid,
  input  logic [ADDR_W-1:0]       dram_awaddr,
  input  logic [7:0]              dram_awlen,
  input  logic [2:0]              dram_awsize,
  input  logic [1:0]              dram_awburst,
  input  logic                    dram_wvalid,
  output logic                    dram_wready,
  input  logic [AXI_DATA_W-1:0]   dram_wdata,
  input  logic [AXI_DATA_W/8-1:0] dram_wstrb,
  input  logic                    dram_wlast,
  output logic                    dram_bvalid,
  input  logic                    dram_bready,
  output logic [AXI_ID_W-1:0]     dram_bid,
  output logic [1:0]              dram_bresp,
  input  logic                    dram_arvalid,
  output logic                    dram_arready,
  input  logic [AXI_ID_W-1:0]     dram_arid,
  input  logic [ADDR_W-1:0]       dram_araddr,
  input  logic [7:0]              dram_arlen,
  input  logic [2:0]              dram_arsize,
  input  logic [1:0]              dram_arburst,
  output logic                    dram_rvalid,
  input  logic                    dram_rready,
  output logic [AXI_ID_W-1:0]     dram_rid,
  output logic [AXI_DATA_W-1:0]   dram_rdata,
  output logic [1:0]              dram_rresp,
  output logic                    dram_rlast
);

  localparam int WORD_BYTES = AXI_DATA_W / 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   address;
    logic [7:0]          length;
    logic [2:0]          size;
    logic [1:0]          burst;
    logic [1:0]          resp;
    longint unsigned     due;
  } burst_t;

  burst_t reads [$];
  burst_t writes [$];
  burst_t responses [$];
  logic [AXI_DATA_W-1:0]   write_data [$];
  logic [AXI_DATA_W/8-1:0] write_strobe [$];
  logic                    write_last [$];

  // bytes of the write burst being collected
  logic [7:0]        staged_byte [$];
  logic [ADDR_W-1:0] staged_address [$];
  int                write_beat = 0;

  // the read burst and the write response being driven
  int candidates [$];
  bit read_active = 0;
  int read_index = 0;
  int read_beat = 0;
  bit read_pause = 0;
  bit response_active = 0;
  int response_index = 0;

  bit                               ar_held = 0;
  logic [AXI_ID_W+ADDR_W+13:0]      ar_held_payload = '0;
  bit                               aw_held = 0;
  logic [AXI_ID_W+ADDR_W+13:0]      aw_held_payload = '0;
  bit                               w_held = 0;
  logic [AXI_DATA_W+AXI_DATA_W/8:0] w_held_payload = '0;
  int                               reads_outstanding_max = 0;
  bit                               trace = $test$plusargs("trace");

  function automatic logic [AXI_ID_W+ADDR_W+13:0] ar_payload();
    return {dram_arid, dram_araddr, dram_arlen, dram_arsize, dram_arburst};
  endfunction

  function automatic logic [AXI_ID_W+ADDR_W+13:0] aw_payload();
    return {dram_awid, dram_awaddr, dram_awlen, dram_awsize, dram_awburst};
  endfunction

  function automatic logic [ADDR_W-1:0] beat_address(burst_t burst, int beat);
    logic [ADDR_W-1:0] bytes;
    logic [ADDR_W-1:0] aligned;
    logic [ADDR_W-1:0] total;
    logic [ADDR_W-1:0] wrap_base;
    bytes = ADDR_W'(1) << burst.size;
    aligned = burst.address & ~(bytes - 1);
    case (burst.burst)
      2'd0: return burst.address;
      2'd2: begin
        total = bytes * (ADDR_W'(burst.length) + 1);
        wrap_base = burst.address & ~(total - 1);
        return wrap_base + ((aligned - wrap_base + ADDR_W'(beat) * bytes) % total);
      end
      default: return beat == 0 ? burst.address : aligned + ADDR_W'(beat) * bytes;
    endcase
  endfunction

  function automatic bit covers(burst_t burst, logic [ADDR_W-1:0] address);
    logic [ADDR_W-1:0] start;
    logic [ADDR_W-1:0] bytes;
    bytes = ADDR_W'(1) << burst.size;
    for (int beat = 0; beat <= int'(burst.length); beat++) begin
      start = beat_address(burst, beat) & ~(bytes - 1);
      if (address >= start && address < start + bytes)
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_burst(burst_t burst, string channel);
    logic [ADDR_W-1:0] last;
    if (burst.id >= NUM_CTX)
      bench::error($sformatf("dram_%sid %0d is not a walk context", channel, burst.id));
    if (burst.size > 3'd5)
      bench::error($sformatf("dram_%ssize %0d is wider than the bus", channel, burst.size));
    if (burst.burst == 2'd3)
      bench::error($sformatf("dram_%sburst uses the reserved encoding", channel));
    if (burst.burst == 2'd2 && !(burst.length inside {8'd1, 8'd3, 8'd7, 8'd15}))
      bench::error($sformatf("dram_%slen %0d is illegal for a wrapping burst", channel, burst.length));
    if (burst.burst == 2'd1) begin
      last = (burst.address & ~((ADDR_W'(1) << burst.size) - 1))
           + (ADDR_W'(burst.length) + 1) * (ADDR_W'(1) << burst.size) - 1;
      if (last[ADDR_W-1:12] != burst.address[ADDR_W-1:12])
        bench::error($sformatf("dram_%saddr %010h burst crosses a 4 KiB boundary", channel, burst.address));
    end
  endfunction

  // the oldest burst of its ID, so bursts of one ID stay in order
  function automatic bit oldest_of_id(burst_t queue[$], int index);
    for (int i = 0; i < index; i++)
      if (queue[i].id == queue[index].id)
        return 0;
    return 1;
  endfunction

  function automatic logic [AXI_DATA_W-1:0] read_word(logic [ADDR_W-1:0] address);
    logic [AXI_DATA_W-1:0] word;
    logic [ADDR_W-1:0]     base;
    base = address & ~ADDR_W'(WORD_BYTES - 1);
    for (int i = 0; i < WORD_BYTES; i++)
      word[i*8 +: 8] = bench::table_byte(base + ADDR_W'(i));
    return word;
  endfunction

  // take one W beat into the burst at the head of the write queue
  function automatic void write_beat_in();
    burst_t            burst;
    logic [ADDR_W-1:0] address;
    logic [ADDR_W-1:0] low;
    logic [ADDR_W-1:0] high;
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] bytes;
    bit                strobe_error;
    bit                region_error;
    bit                unchanged;
    burst = writes[0];
    address = beat_address(burst, write_beat);
    bytes = ADDR_W'(1) << burst.size;
    low = address;
    high = (address & ~(bytes - 1)) + bytes;
    base = address & ~ADDR_W'(WORD_BYTES - 1);
    strobe_error = 0;
    for (int i = 0; i < WORD_BYTES; i++)
      if (write_strobe[0][i]) begin
        if (base + ADDR_W'(i) < low || base + ADDR_W'(i) >= high)
          strobe_error = 1;
        staged_address.push_back(base + ADDR_W'(i));
        staged_byte.push_back(write_data[0][i*8 +: 8]);
      end
    if (strobe_error)
      bench::error($sformatf("dram_wstrb %h enables bytes outside beat %0d at %010h", write_strobe[0], write_beat,
                             address));
    if (write_last[0] != (write_beat == int'(burst.length)))
      bench::error($sformatf("dram_wlast is %0d on beat %0d of a %0d-beat burst", write_last[0], write_beat,
                      int'(burst.length) + 1));
    void'(write_data.pop_front());
    void'(write_strobe.pop_front());
    void'(write_last.pop_front());
    write_beat++;
    if (write_beat <= int'(burst.length))
      return;

    // whole burst in: apply it, or answer SLVERR and leave memory alone
    burst.resp = OKAY;
    if (write_error_count > 0)
      foreach (staged_address[i])
        if (staged_address[i] == write_error_address) begin
          burst.resp = SLVERR;
          write_error_count--;
          bench::note($sformatf("DRAM answers SLVERR to the table write at %010h", write_error_address));
          break;
        end
    region_error = 0;
    foreach (staged_address[i])
      if (!rme_tb_score::scoreboard::table_write_allowed(staged_address[i]))
        region_error = 1;
    if (region_error)
      bench::error($sformatf("table write at %010h falls outside every page table and line-map table", burst.address));

    // the walk engine writes a record back only where it changed
    unchanged = 1;
    foreach (staged_address[i])
      if (bench::table_byte(staged_address[i]) != staged_byte[i])
        unchanged = 0;
    if (burst.resp == OKAY && unchanged && rme_tb_score::scoreboard::record_in_use(burst.address))
      bench::error($sformatf("table write at %010h leaves the record as it was", burst.address));

    if (burst.resp == OKAY)
      foreach (staged_address[i])
        table_bytes[staged_address[i]] = staged_byte[i];
    staged_address.delete();
    staged_byte.delete();
    write_beat = 0;
    burst.due = cycle + bench::random_range(dram_delay_min, dram_delay_max);
    responses.push_back(burst);
    void'(writes.pop_front());
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      write_data.delete();
      write_strobe.delete();
      write_last.delete();
      staged_address.delete();
      staged_byte.delete();
      write_beat = 0;
      read_active = 0;
      response_active = 0;
      ar_held = 0;
      aw_held = 0;
      w_held = 0;
    end else begin
      // valid and payload held until ready
      if (ar_held && (!dram_arvalid || ar_payload() != ar_held_payload))
        bench::error("dram_ar changed while valid and not ready");
      if (aw_held && (!dram_awvalid || aw_payload() != aw_held_payload))
        bench::error("dram_aw changed while valid and not ready");
      if (w_held && (!dram_wvalid || {dram_wdata, dram_wstrb, dram_wlast} != w_held_payload))
        bench::error("dram_w changed while valid and not ready");
      ar_held = dram_arvalid && !dram_arready;
      ar_held_payload = ar_payload();
      aw_held = dram_awvalid && !dram_awready;
      aw_held_payload = aw_payload();
      w_held = dram_wvalid && !dram_wready;
      w_held_payload = {dram_wdata, dram_wstrb, dram_wlast};
      if (dram_arvalid || dram_awvalid || dram_wvalid || dram_rvalid || dram_bvalid)
        dram_last_activity = cycle;

      // read address
      if (dram_arvalid && dram_arready) begin
        burst_t burst;
        burst.id = dram_arid;
        burst.address = dram_araddr;
        burst.length = dram_arlen;
        burst.size = dram_arsize;
        burst.burst = dram_arburst;
        burst.resp = OKAY;
        burst.due = cycle + bench::random_range(dram_delay_min, dram_delay_max);
        check_burst(burst, "ar");
        if (trace)
          bench::note($sformatf("dram read id %0d at %010h size %0d", dram_arid, dram_araddr, dram_arsize));
        if (read_error_count > 0 && covers(burst, read_error_address)) begin
          burst.resp = SLVERR;
          read_error_count--;
          bench::note($sformatf("DRAM answers SLVERR to the table read at %010h", dram_araddr));
        end
        reads.push_back(burst);
        if (reads.size() > reads_outstanding_max)
          reads_outstanding_max = reads.size();
      end

      // read data
      if (dram_rvalid && dram_rready) begin
        if (trace)
          bench::note($sformatf("dram data id %0d resp %0d last %0d %064h", dram_rid, dram_rresp, dram_rlast,
                                dram_rdata));
        read_beat++;
        if (read_beat > int'(reads[read_index].length)) begin
          reads.delete(read_index);
          read_active = 0;
        end else begin
          read_pause = bench::chance(100 - dram_ready_percent);
        end
      end

      // write address and data
      if (dram_awvalid && dram_awready) begin
        burst_t burst;
        burst.id = dram_awid;
        burst.address = dram_awaddr;
        burst.length = dram_awlen;
        burst.size = dram_awsize;
        burst.burst = dram_awburst;
        burst.resp = OKAY;
        burst.due = 0;
        check_burst(burst, "aw");
        if (trace)
          bench::note($sformatf("dram write id %0d at %010h size %0d", dram_awid, dram_awaddr, dram_awsize));
        writes.push_back(burst);
      end
      if (dram_wvalid && dram_wready) begin
        write_data.push_back(dram_wdata);
        write_strobe.push_back(dram_wstrb);
        write_last.push_back(dram_wlast);
      end
      while (writes.size() > 0 && write_data.size() > 0)
        write_beat_in();

      // write response
      if (dram_bvalid && dram_bready) begin
        responses.delete(response_index);
        response_active = 0;
      end
    end
    dram_outstanding = reads.size() + writes.size() + responses.size() + write_data.size();
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      dram_arready <= 1'b0;
      dram_awready <= 1'b0;
      dram_wready <= 1'b0;
      dram_rvalid <= 1'b0;
      dram_bvalid <= 1'b0;
      dram_rid <= '0;
      dram_rdata <= '0;
      dram_rresp <= '0;
      dram_rlast <= 1'b0;
      dram_bid <= '0;
      dram_bresp <= '0;
    end else begin
      dram_arready <= bench::chance(dram_ready_percent);
      dram_awready <= bench::chance(dram_ready_percent);
      dram_wready <= bench::chance(dram_ready_percent);

      // start a read burst: any due one that is the oldest of its ID
      if (!read_active) begin
        candidates.delete();
        foreach (reads[i])
          if (reads[i].due <= cycle && oldest_of_id(reads, i))
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          read_index = candidates[bench::random_below(candidates.size())];
          read_active = 1;
          read_beat = 0;
          read_pause = 0;
        end
      end
      if (read_active && !read_pause) begin
        dram_rvalid <= 1'b1;
        dram_rid <= reads[read_index].id;
        dram_rdata <= read_word(beat_address(reads[read_index], read_beat));
        dram_rresp <= reads[read_index].resp;
        dram_rlast <= read_beat == int'(reads[read_index].length);
      end else begin
        dram_rvalid <= 1'b0;
      end
      read_pause = 0;

      // write responses, unless a test holds them back
      if (!response_active && !dram_hold_writes) begin
        candidates.delete();
        foreach (responses[i])
          if (responses[i].due <= cycle && oldest_of_id(responses, i))
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          response_index = candidates[bench::random_below(candidates.size())];
          response_active = 1;
        end
      end
      if (response_active) begin
        dram_bvalid <= 1'b1;
        dram_bid <= responses[response_index].id;
        dram_bresp <= responses[response_index].resp;
      end else begin
        dram_bvalid <= 1'b0;
      end
    end
  end

endmodule
