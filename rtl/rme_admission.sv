// Admission control: host_req_ready from media credits, miss-queue room and update bubbles
//
// A request is admitted only with a media credit in hand and with room in the
// walk engine's miss queue for a record from every item that may still reach
// it. Neither test looks at host_req_valid, so host_req_ready is a register.
// When the update queue will hold an update that no empty slot carries,
// host_req_ready drops for one cycle and the crossbar puts the update into
// the bubble that follows at E1. A drain from the walk engine closes
// admission from its push until the next update after it has entered E1,
// and a fenced bank closes it until the fence lifts.
module rme_admission
  import rme_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  output logic                 host_req_ready,
  input  logic                 e0_valid,

  input  logic                 media_req_credit,

  input  logic [MQ_ROOM_W-1:0] miss_room,
  input  logic [1:0]           update_fill,
  input  logic                 update_push,
  input  logic [2:0]           update_push_op,
  input  logic [2:0]           update_head_op,

  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic [NUM_BANKS-1:0] bank_fenced,
  input  logic                 walk_ready
);

  // wide enough for MEDIA_CREDITS
  localparam int CREDIT_W = 6;

  // Media credit return, two hops across the die from the east edge
  logic credit_east;
  logic credit_back;

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      credit_east <= 1'b0;
      credit_back <= 1'b0;
    end else begin
      credit_east <= media_req_credit;
      credit_back <= credit_east;
    end

  // Media credits
  // The counter takes an admitted request one cycle late, from e0_valid, so
  // the request that host_req_ready may admit in this cycle is also set aside.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                credit_ok;

  assign credits_next = credits - CREDIT_W'(e0_valid) + CREDIT_W'(credit_back);
  assign credit_ok    = credits_next > CREDIT_W'(host_req_ready);

  always_ff @(posedge clk)
    if (!core_rst_n)
      credits <= CREDIT_W'(MEDIA_CREDITS);
    else
      credits <= credits_next;

  // Items in flight for miss-queue room
  // The walk engine counts a record in miss_room by the edge after E8 at the
  // latest, so items from E0 to E8 are in flight, and so is the slot that
  // opens in this cycle. The count of E1 to E8 is made one cycle ahead and
  // both limits are registered, so miss_room from the walk engine only meets
  // a comparator.
  logic [7:1]           slot_taken;
  logic [8:1]           slot_taken_next;
  logic [3:0]           busy_next;
  logic [3:0]           limit_idle;
  logic [3:0]           limit_busy;
  logic                 room_ok;

  assign slot_taken_next = {slot_taken[7:1], e0_valid || update_fill[0]};

  always_comb begin
    busy_next = '0;
    for (int stage = 1; stage <= 8; stage++)
      busy_next += 4'(slot_taken_next[stage]);
  end

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      slot_taken <= '0;
      limit_idle <= 4'd1;
      limit_busy <= 4'd2;
    end else begin
      slot_taken <= slot_taken_next[7:1];
      limit_idle <= busy_next + 4'd1;
      limit_busy <= busy_next + 4'd2;
    end

  assign room_ok = e0_valid ? miss_room > MQ_ROOM_W'(limit_busy) : miss_room > MQ_ROOM_W'(limit_idle);

  // Update bubbles
  // A cycle with host_req_ready low leaves E0 empty, and the next update
  // takes that slot. One more bubble is asked for each update that will be
  // queued after this edge and is not already covered. The queue's occupancy
  // after the edge is worked out here from its registers, so that the path
  // from E0 does not go to the crossbar and back.
  logic       update_serve;
  logic [1:0] update_kept;
  logic       queued_one;
  logic       queued_two;
  logic       bubble;

  assign update_serve = !e0_valid && update_fill[0];
  assign update_kept  = update_serve ? {1'b0, update_fill[1]} : update_fill;
  assign queued_one   = update_kept[0] || update_push;
  assign queued_two   = update_kept[1] || (update_kept[0] && update_push);
  assign bubble       = host_req_ready ? queued_one : queued_two;

  // Drain window
  // An update queued ahead of a drain must not reopen admission, so the
  // window stays closed while a drain is queued or was the last update to
  // enter E1. A second drain queued behind the first needs no count, since
  // the first has entered E1 by the time the flag clears.
  logic drain_push;
  logic drain_serve;
  logic drain_queued;
  logic drain_queued_next;
  logic drain_entered;
  logic drain_entered_next;
  logic draining;

  assign drain_push         = update_push && update_push_op == PT_DRAIN;
  assign drain_serve        = update_serve && update_head_op == PT_DRAIN;
  assign drain_queued_next  = drain_push || (drain_queued && !drain_serve);
  assign drain_entered_next = update_serve ? drain_serve : drain_entered;
  assign draining           = drain_queued_next || drain_entered_next;

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      drain_queued  <= 1'b0;
      drain_entered <= 1'b0;
    end else begin
      drain_queued  <= drain_queued_next;
      drain_entered <= drain_entered_next;
    end

  // Partitions ready after their reset sweep
  logic partitions_ready;

  always_ff @(posedge clk)
    if (!core_rst_n)
      partitions_ready <= 1'b0;
    else
      partitions_ready <= &bank_ready && walk_ready;

  // Fence
  // The walk engine lifts a fence only once every page that the fence turned
  // from a hit into a miss has opened and no fenced lookup is still on its
  // way. Lookups that keep hitting the fenced bank would renew both
  // conditions for as long as they come, so none is admitted until the fence
  // lifts.
  logic fenced;

  assign fenced = |bank_fenced;

  always_ff @(posedge clk)
    if (!core_rst_n)
      host_req_ready <= 1'b0;
    else
      host_req_ready <= partitions_ready && credit_ok && room_ok && !bubble && !draining && !fenced;

endmodule
