Clock slew at the reset's pin stage
===================================

``u_reset.pin_stage`` is the register that first takes ``rst_n``. The
placer puts it next to the reset pin on the south edge, at (239.5, 1.35) um,
where the top has no other registers. The step that moves stranded
registers to the nearest leaf buffer found none closer than 95 um
(``clknet_leaf_372_clk_regs``, 55 um above and 40 um beside it). Sign-off read the slew at its
clock pin over the 60 ps limit at TT in both runs of the top before the fix:

.. code-block:: text

   top-signoff-5  slew/func/TT  fail  65.6 ps (at most 60), u_reset.pin_stage$_DFF_P_/CLK; 1 of 7837 pins over
   top-signoff-6  slew/func/TT  fail  65.157 ps (at most 60), u_reset.pin_stage$_DFF_P_/CLK; 1 of 7837 pins over

We gave the tree a branch there rather than moving the register, because
its data comes from a pin with a 450 ps input delay and is best taken next
to the pin. After the stragglers are hung again, ``flow/rme/cts_post.tcl``
looks for any register still more than 50 um from its leaf buffer. It hangs
such a register on a separate buffer chain with ``rme_hang``, led to the
register tree's mean arrival. The chain places a buffer at least every 40
um, and its last buffer stands within 40 um of the register. On the top
rebuilt from the clock tree (flow of commit 03e9b29, run ``top-signoff-7``)
the step found this register alone:

.. code-block:: text

   [INFO FLW-0943] clock tree: u_reset.pin_stage$_DFF_P_/CLK fed from clknet_1_1_1_clk_regs through 6 buffers, 202 um away, off its target by slow +17.7, fast +9.0 ps
   [INFO FLW-0942] clock tree: 1 registers out of reach of their leaf given a chain

.. list-table:: Worst clock slew at the top's register clock pins, TT
   :header-rows: 1

   * - run
     - worst pin
     - slew
   * - ``top-signoff-5``
     - ``u_reset.pin_stage``
     - 65.6 ps
   * - ``top-signoff-6``
     - ``u_reset.pin_stage``
     - 65.2 ps
   * - ``top-signoff-7``
     - ``u_crossbar.up_entry[16]``
     - 26.5 ps

Sign-off reports only the worst pin. In ``top-signoff-7`` the slew at the
pin stage is therefore known only to be under 26.5 ps. Sign-off checks the
clock slew at TT alone. The clock report (``make clock-report``) now also
gives the worst register clock pin of each level at SS and FF. It gained
those figures after the clean run's checks (``own-4``), and no run of it
that gives them is recorded yet.
