# Elbert-RME

Elbert-RME is the sub-page remap engine of a CXL memory expander that keeps
its data in NAND flash behind a DRAM tier. Every 64-byte host request enters
on the west edge, is looked up in a cache of the device's two-level page
table, and leaves on the east edge to the media front end exactly eight
cycles later with a flash or DRAM address. A miss leaves on time but
unresolved, and the walk engine completes it by tag after reading the table
from device DRAM. Writes to lines of a flash page split the page into a DRAM
frame, and merges fold split pages back into new flash pages.

The block is SystemVerilog, built in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts and our own floorplan, power-grid, scan, clock and ECO
scripts. It has three levels: the top `rme`, the bank partition `rme_bank`
placed four times, and the walk engine partition `rme_walk`, with 14 SRAM
macros.

![Top level after routing](runs/img/rme_final.png)

**Status: not signed off.** Every level has been built from synthesis to GDS
and run through a complete `signoff run` in both modes at SS, TT and FF with
extracted parasitics. The bank passes (`bank-signoff-7`); the walk engine (`walk-signoff-6`) and
the top (`top-signoff-4`) are open on the items listed at the end and in
`signoff/pending`.
The RTL is frozen (see below).

## Targets and results

| target (the specification's) | result | from |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup: bank +121.0 ps, walk engine +9.9 ps, top +47.3 ps; hold at FF: bank +10.1 ps, walk engine +16.4 ps, top +3.2 ps | `bank-signoff-7`, `walk-signoff-6`, `top-signoff-4` |
| flat timing across the levels with extracted parasitics | func SS setup +9.9 ps, hold +33.2 ps; func FF hold +8.8 ps; shift passes at SS and FF | `make flat-timing`, run `own-3` |
| port budgets (west 450 ps, east 400 ps, AXI4 550 ps, AXI4-Lite 1.0 ns) and port skew | met at every level; port skew bank 4.8 ps, walk engine 16.5 ps, top 21.5 ps | sign-off runs above |
| one request per cycle on hits, 64 GB/s | 64.0 GB/s | testbench `+test=workload` |
| fixed latency, at most 10 cycles, equal for every bank | 8 cycles in every run and every bank | testbench, all ten runs |
| SLVT at most 25% of cells | bank 0.4%, walk engine 1.3%, top 0% | `make layout-figures`, run `own-3` |
| utilization 54% per bank, 55% walk engine | bank 55.1%, walk engine 55.9% | `make layout-figures`, run `own-3` |
| plain channels at most 12 um | 11.93 um (entry column), 8.16 um beside the walk engine | `make layout-figures`, run `own-3` |
| outline 2:1 | 480 x 240 um | `top-route-3` |
| static IR drop at most 2% per rail (0.8% partition, 1.2% top) | bank 0.46% / 0.53%, walk engine 0.53% / 0.91% (VSS missed), top 0.95% / 0.86% against its 1.2% share | sign-off runs above |
| clock slew at most 60 ps (TT) | bank 20.3 ps, walk engine 22.3 ps, top 28.5 ps | sign-off runs above |
| slew at most 0.32 ns | bank met; walk engine 0.3481 ns on `scan_en`'s far loads, top 0.3367 ns on 4 pins at SS (missed) | sign-off runs above |
| DRC and LVS (no class beyond a stock block's) | pass at every level (markers only in the classes a stock block breaks too) | sign-off runs above |
| coverage 90% of lines and branches | bank 100% and 100%, walk engine 99.4% and 98.4%, top 99.5% and 98.7% | sign-off runs above |
| mutants 26 of 30 and 14 of 20 | top 27 and 19; with each partition's own bench, bank 28 and 19, walk engine 26 and 16; by the top's bench alone, which is what a release counts, bank 25 and walk engine 23 | sign-off runs above, `runs/mutants.rst` |
| scan shift through every chain, four-state reset | pass at every level (3 levels, 4 chains); 17 control outputs known after every reset | `make scan-shift reset-x`, run `own-3` |
| cells (estimate 109,000) | 24,412 per bank, 33,936 walk engine, 20,992 top at synthesis | sign-off `size` |

The latency of 8 cycles is counted from the clock edge that takes a request
on `host_req_` to the edge that drives it on `media_req_`. Every figure that
touches an SRAM or regfile rests on the kit's typical-only macro views and is
an estimate.

## RTL freeze

The RTL is frozen at the commit that adds this section. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit. One change has been made since, for the failing case
`fence_lift_bank0`: admission closes while any bank is fenced (commit
5c61bd4, `runs/fence_lift.rst`).

| outline | size (um) | origin in the top (um), orientation | utilization |
|---|---|---|---|
| die `rme` | 480 x 240 (2:1) | | 60.6% of the core, partitions included (`top-signoff-4`) |
| core `rme` | 0.216 to 479.784 by 0.27 to 239.49 | | |
| `rme_bank` (4) | 146.448 x 88.56 | (12.144, 150.93) R0, (321.384, 150.93) MY, (12.144, 0.27) MX, (321.384, 0.27) R180 | 55.1% |
| `rme_walk` | 146.448 x 77.76 (71.28 at the freeze) | (166.752, 156.73) R0 | 55.9% |

Utilization counts cells, taps and macros over the core on the final
layouts (`make layout-figures`, run `own-3`); the top's figure is sign-off's.
The walk engine's outline grew after the freeze, with no RTL change, to
bring its utilization to the target (`runs/second_pass.rst`).

## Floorplan

The die is 480 x 240 um. Two rows of banks lie about a 62 um request band
through the centre, mirrored (R0, MY, MX, R180) so that every bank's ports
face the band and the centre. The walk engine sits on the north edge between
the two upper banks, under the AXI4 pins, with 8.16 um channels to the banks
beside it. Host pins are on the west edge, media pins on the east edge, and
clock, reset and scan pins on the south edge. Each bank holds its 84 um
`fakeram_256x128` on its west edge (mirrored) and the two `fakeram_256x64`
stacked on its east edge, with their pin edges facing each other across the
logic and all ports on the band edge. The walk engine has its two register
files on opposite side edges. Partitions route M1 to M5 with M5 straps as
their supply pins, and straps of both nets stand on both sides of every
macro's centre line. The top routes to M7 and carries power on an M8 and M9
mesh with via stacks onto the partitions' straps. The data registers of the
entry stage are held at the west end of the request band during placement,
and those of E7 and the exit register at the east end. The specification
derives the sizes.

## Using it

The machine's `signoff` command is the project's sign-off, and the flow needs
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, KLayout, Verilator
and Icarus Verilog as installed on the `chip` machine image.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: lock, design rules, testbench, coverage and mutants of every level, bank and walk-engine placement with the floorplan check, top synthesis, early sign-off of every level |
| `make -j3 signoff PARTITION_THREADS=7 TOP_THREADS=7` | every level from synthesis to GDS (partition ECOs included), `signoff run` at every level, then our own checks; the partitions build side by side, and their sign-off runs (4 threads each) beside the top's build |
| `make own-checks` | scan shift through every chain, the four-state reset simulation, flat timing across the levels, the clock report and the layout figures |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists with and without scan, SPEF and SDC of every level, the port budgets and the pin orders of every edge, with a manifest, in `build/handoff/` |
| `make handoff-text` | only the text views (resolved SDC, port budgets, pin orders), which every sign-off run compares with the copies in `handoff/`; `make handoff-copy` refreshes those copies |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make place` | synthesis, floorplan and placement of every level |
| `make model` | the Murphi protocol models (rumur), outside CI |

Each stage keeps its database and runs again only when the content of its
inputs changes. Every own check has a self-test target (`scan-shift-selftest`,
`reset-x-selftest`, `flat-timing-selftest`, `clock-report-selftest`,
`layout-figures-selftest`) that feeds it a spoiled input and passes only if
the check fails on it.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, the bank and walk
  engine protocol, floorplan, clocking, resets, size and verification.
- `doc/interface.rst`: every port and register, and the outcome wherever
  requests meet on one address or resource.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `doc/protocol_models.rst`: the protocol models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided
  something.

## Open items

Every row of `signoff/pending` names its figure and run; in short:

- Walk engine: VSS drop 0.91% against its 0.8% share at the frame list's
  register file, whose VSS strap stands beside the VDD one over the
  macro's centre; 0.3481 ns slew at the far loads of `scan_en`'s input
  buffer. Both need a new floorplan or an incremental route of the
  partition (`runs/second_pass.rst`).
- Top: 4 slew pins over at SS (0.3367 ns worst), on the wire from a host
  port's buffer to an entry register that placement left mid-die. A buffer
  ECO with an incremental route stopped on DRT-1231 and is not in the flow.
- Mutants: with its own bench each partition meets both bars, but a release
  counts the top's bench alone, where the bank (25 of 30) and the walk
  engine (23 of 30) miss the bar over all modules. `runs/mutants.rst` gives
  each survivor's reason.
- Our clock report reads 51.8 ps between the reset register and bank 3's
  at SS against a 50 ps bar; read flat, the banks' registers stand 13 to
  37 ps after the top's port registers at SS, though the flow, timing them
  by their views, put them within 9 ps. Flat timing passes there.
- `make signoff` from a clean checkout has not been run end to end; every
  figure above comes from the stage-by-stage build in one build folder.
- Known behaviour, specified but not yet improved: a burst of changes to
  more pages of one bank than its pending table holds fences that bank, and
  admission stays closed until the walk engine has opened the pages that the
  fence turned into misses; merges stall when firmware keeps the free-frame
  list full and nothing splits.
