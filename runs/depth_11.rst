Pending-table depth 11 against 16
=================================

The first ORFS synthesis gave 24,211 cells per bank at the planned depth of
16, against an estimate of 18,500. Yosys counts of the bank alone at depths
8, 11, 16 and 32 (11,966, 14,575, 18,962 and 33,071 cells) put one entry at
about 870 Yosys cells, or about 1,100 ORFS cells, so depth 11 comes nearest
the estimate at about 18,600 ORFS cells.

With ``PT_DEPTH`` set to 11 the bank-level testbenches passed at each
depth, but the workload run of the top-level testbench failed::

    ERROR cycle ...: host_req_ready has been low for 5000 cycles

The run's loaded-table phase writes 14 cached pages of bank 0 while the
testbench holds back DRAM write acknowledgements. At depth 11 ten changes
took hold entries and the eleventh fenced the bank. The eleven walk contexts
then held the remaining entries, the fenced pages did not get a context, each
hit of bank 0 became a miss, the miss queue's 16 waiting pages filled and
admission closed. At depth 16 the same run passed at 64.0 GB/s.

Depth 11 leaves a bank's table no larger than the walk engine's eleven walk
contexts, so one burst of changes to a single bank can fence it. The depth
stays at 16, and the specification's Size section says why.

.. list-table::
   :header-rows: 1

   * - depth
     - bank cells (ORFS)
     - ``+test=workload``
   * - 16
     - 24,211 (synthesized)
     - pass, 64.0 GB/s
   * - 11
     - about 18,600 (scaled from Yosys)
     - fail, admission closed for 5,000 cycles
