State registers and the comparison with the RTL
===============================================

The first complete sign-off run of the walk engine (its routed database of
the commit before this record) failed the ``rtl`` check, which compares the
final netlist with the RTL register by register:

.. code-block:: text

   rtl outputs    33 of 861 outputs differ from the RTL: dram_bready, dram_rready, up_lm_valid, ...
   rtl registers  531 of 6353 registers' next states differ from the RTL: g_ctx[0].u_ctx.dirty, ...
   note: 54 registers of the RTL have no partner: g_ctx[4].u_ctx.fails[1], ...
   note: 48 registers of the final netlist have no partner: g_ctx[0].u_ctx.fails[0], g_ctx[0].u_ctx.wait_kind[3], ...

The equivalence of the final netlist with the synthesized one passed in the
same run, and the testbench passed on both netlists, so the difference lay
between the RTL and synthesis. The unpartnered registers were the walk
contexts' state fields, which Yosys's ``fsm`` pass had extracted and encoded
afresh (``wait_kind`` grew from three bits to five). With those registers
unmatched, everything they feed compared as different.

We synthesized the walk engine twice from the same RTL and ran
``signoff run --only rtl`` on each synthesized netlist:

.. list-table::
   :header-rows: 1

   * - synthesis
     - flops
     - ``rtl``
   * - stock (``fsm`` recoding)
     - 6,354
     - fail, the same 54 and 48 unpartnered registers
   * - ``-nofsm``
     - 6,330
     - pass, 7 of 7 items (1 of 20,223 points rests on 20,000 random
       cycles)

All levels now synthesize with ``-nofsm`` (flow/common/settings.mk and
flow/rme/config.mk), and state registers keep their RTL encoding. The
partitions and the top were rebuilt from synthesis with it, and their
sign-off runs are in ``README.rst``.
