Walk engine IR drop at the register files
=========================================

``walk-signoff-6`` failed its VSS drop at the frame list's register file::

    ir: VSS worst 5.74 mV (0.912%) at u_frames.u_list.u_macro, limit 0.8%

The IR analysis draws each macro's whole current at its centre, on one M4
power bar of each net. That bar is 0.096 um wide and reaches the M5 straps
only through small via arrays where a strap crosses it, at 11.8 ohm a cut.
The grid near the macro sat below 1 mV, so nearly all of the drop lay between
the centre and the first via. Over the frame list, VSS had one strap laid
0.41 um east of the centre and the grid's strap 1.42 um west of it. The
partition's sources were also off: they were rows set by the straps' ends,
while the top lands its via stacks where its M8 straps cross the partition,
at VDD 3.34 um and VSS 8.74 um plus multiples of 10.8 um in the walk engine's
frame.

Two changes followed. Every free M5 track within 2.2 um of a macro's centre
now gets a strap (flow/common/macro_straps.tcl), shared so that both nets
reach the centre from both sides, and each new strap is a supply pin that
the top's via stacks land on. The sources are the rows that the top's mesh
gives each partition (``PARTITION_MESH_ROWS_*``), and the top's power grid
stops if a moved partition or mesh no longer matches them
(flow/rme/mesh_rows.tcl, FLW-0960, seen to fail on a row 10 nm off).

Before the rebuild, the effect was measured with the IR script and power of
the sign-off command on the ``walk-signoff-6`` database, its macro straps
stripped and laid again by the new script (run ``walk-ir-probe``):

.. list-table:: Drop at each macro's centre, ``walk-ir-probe`` (mV, VDD / VSS)
   :header-rows: 1

   * - macro
     - straps as built, old sources
     - straps as built, top's rows
     - new straps, top's rows
   * - frame list (``u_frames.u_list.u_macro``)
     - 3.32 / 5.74
     - 3.63 / 5.57
     - 2.89 / 4.31
   * - miss queue (``u_queue.u_records.u_macro``)
     - 3.20 / 2.38
     - 3.68 / 2.56
     - 2.01 / 1.76
   * - worst of the partition
     - 0.53% / 0.91%
     - 0.58% / 0.88%
     - 0.46% / 0.68%

The bank's SRAMs get the same straps. Its worst drop lies away from the
macros, and on ``bank-signoff-7``'s database it stayed at 0.47% / 0.40%
under the north row's mesh and 0.49% / 0.39% under the south row's, with
the new straps as without them. The bank's sign-off uses the south row's
sources, the two mirrored copies (``u_bank2``, ``u_bank3``).

The walk engine was then rebuilt with both changes. In the clean run its
drop was 0.459% on VDD and 0.684% on VSS, inside the 0.8% share
(``walk-signoff-7``).
