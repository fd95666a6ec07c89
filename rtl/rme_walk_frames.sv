// Free-frame list, a ring of frame numbers in the 32x46 regfile
module rme_walk_frames
  import rme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // pop, with the frame one cycle later
  input  logic                 pop,
  output logic [FRAME_W-1:0]   pop_frame,

  // frame returned by a context, which has the write port first
  input  logic                 back,
  input  logic [FRAME_W-1:0]   back_frame,

  // firmware push and its answer
  input  logic                 push,
  input  logic [FRAME_W-1:0]   push_frame,
  input  logic [4:0]           outside,
  output logic                 push_done,
  output logic                 push_ok,

  // room for a merge's frame, which outside already counts
  output logic                 return_room,

  output logic [5:0]           count,
  output logic                 one_left
);

  localparam int DEPTH_W = 5;

  logic [DEPTH_W-1:0] first;
  logic [DEPTH_W-1:0] next;
  logic               push_wait;
  logic [FRAME_W-1:0] push_held;
  logic               push_write;
  logic               push_room;
  logic               write;
  logic [FRAME_W-1:0] write_frame;
  logic [45:0]        read_data;
  logic               one_next;

  // A push is taken only if every frame outside the list could still come
  // back to it. A merge also brings back a frame that was never counted
  // here, which waits in the merge context until the list has room.
  assign push_room   = 7'(count) + 7'(outside) < 7'(FFL_DEPTH);
  assign push_write  = push_wait & ~back & push_room;
  assign write       = back | push_write;
  assign write_frame = back ? back_frame : push_held;

  rme_regfile_32x46 u_list (
    .clk        (clk),
    .read       (pop),
    .read_addr  (first),
    .read_data  (read_data),
    .write      (write),
    .write_addr (next),
    .write_data (46'(write_frame)),
    .write_mask ({46{1'b1}})
  );

  assign pop_frame = read_data[FRAME_W-1:0];

  // The flags come from the old count, since the write enable arrives late.
  always_comb
    case ({write, pop})
      2'b10:   one_next = 1'b1;
      2'b01:   one_next = count > 6'd1;
      default: one_next = count != '0;
    endcase

  always_ff @(posedge clk)
    if (!rst_n) begin
      first       <= '0;
      next        <= '0;
      count       <= '0;
      push_wait   <= 1'b0;
      push_done   <= 1'b0;
      push_ok     <= 1'b0;
      return_room <= 1'b0;
      one_left    <= 1'b0;
    end
    else begin
      if (pop)
        first <= first + DEPTH_W'(1);
      if (write)
        next <= next + DEPTH_W'(1);
      count    <= count + 6'(write) - 6'(pop);
      one_left <= one_next;

      // Registered off the grant path. While the merge context holds its
      // frame the sum grows only by a push, which leaves room for it.
      return_room <= 7'(count) + 7'(outside) <= 7'(FFL_DEPTH);

      // a push that meets a return is written one cycle later
      push_done <= push_wait & ~back;
      push_ok   <= push_write;
      if (push)
        push_wait <= 1'b1;
      else if (!back)
        push_wait <= 1'b0;
    end

  always_ff @(posedge clk)
    if (push)
      push_held <= push_frame;

endmodule
