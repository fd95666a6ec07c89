Entry and exit stages at the ends of the request band
=====================================================

``top-signoff-4`` failed its slew limit on four pins at SS::

    u_entry.e0_data[36]$_DFF_P_/D   0.320000   0.336668   -0.016668 (VIOLATED)
    place11230/Y                    0.320000   0.334808   -0.014808 (VIOLATED)
    place11214/Y                    0.320000   0.334609   -0.014609 (VIOLATED)
    place11211/Y                    0.320000   0.327953   -0.007953 (VIOLATED)

The first is the wire from a host port's buffer, set beside its pin, to an
entry register that the timing-driven placer had left in the middle of the
die. The entry stage's cells spanned x = 98 to 254 um (median 225 um), and
the exit stage's 213 to 371 um. The other three are BUFx2 repair buffers, each
driving one update-frame pin of ``u_bank1`` about 175 um from the crossbar
(``u_crossbar.up_frame[34]``, ``[50]`` and ``[53]``). Repair judged them by
placement estimates, and routed on the thin lower layers they came out
over the limit.

Attempts
--------

Five placements of the top (``top-place-a`` to ``top-place-e``) were run in
scratch folders on the previous partition views, each to the end of
placement, and read with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - attempt
     - outcome
   * - whole entry and exit stages in regions from the floorplan, timing-driven placement
     - the regions were empty, since the scan swap makes new flip-flops.
       Once it kept their groups, the placer's rebuffering of ``scan_en``
       stopped (RSZ-2008, wire step options empty).
   * - the same, placement by wirelength alone
     - placed, but setup -140 ps (TNS -21 ns), and the detailed placer
       refused 115 port and tree buffers inside the regions (DPL-0034)
   * - the same, timing-driven without kept repairs
     - setup -505 ps on the crossbar's update registers, because E0's valid
       and page feed the bank hash and the update injection at the centre
       in the same cycle, 250 um away
   * - the stages' data and byte-enable registers alone held at the ends,
       timing-driven, ``scan_en`` kept out of the placer's repair, regions
       removed before repair
     - setup -51 ps (TNS -6.4 ns) after placement, before the clock tree
       and its repair; entry data at x = 0 to 30 um, exit data at 447 to
       478 um

The last is in the flow. The entry stage's 576 data and byte-enable
registers stand at the west end of the band beside the host pins, E7's and
the exit register's 1,152 at the east end beside the media pins, and the
delay line spreads along the band between them. The stages' control
registers stay where timing puts them. Repair now also adds repeaters on
every net over 150 um (flow/rme/resize_pre.tcl), which takes in the
crossbar's update nets.

The trials were read at placement only. With these changes the top of the
clean run still had 6 pins over the slew limit at SS, worst 0.3331 ns
(``top-signoff-5``), and the rebuild with more slew margin had none
(``top-signoff-6``).
