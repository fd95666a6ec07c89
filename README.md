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

![Top level: the four banks, the walk engine on the north edge, and the request band between the bank rows](runs/img/rme_floorplan.png)

**Status: not signed off.** The first `make signoff` from a clean checkout
and an empty build folder (commit 8a7ba0e, `runs/clean_run.rst`) built every
level from synthesis to GDS and ran `signoff run` in both modes at SS, TT
and FF with extracted parasitics. The bank (`bank-signoff-8`) and the walk
engine (`walk-signoff-7`) pass. The top (`top-signoff-5`) failed on hold at
FF, slew at SS and the clock slew of one register. Rebuilt from placement
with a hold ECO and more slew margin (commit 5aa7071, `top-signoff-6`), its
slews pass and two misses remain: hold at FF on one `clk_lite` to `clk`
path (-4.2 ps) and the clock slew at the reset's first register (65.6 ps
in `top-signoff-5`), both in `signoff/pending`. A release run (`--release`)
fails at both partitions on mutants by the top's bench alone (bank 25 and
walk engine 24 of 30, bar 26).

## Targets and results

| target (the specification's) | result | from |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup: bank +127.2 ps, walk engine +8.5 ps, top +24.3 ps (+23.6 ps rebuilt); hold at FF: bank +13.1 ps, walk engine +14.8 ps, top -7.4 ps on 5 delay-line hops, then -4.2 ps on one `clk_lite` to `clk` path rebuilt (missed) | `bank-signoff-8`, `walk-signoff-7`, `top-signoff-5`, `top-signoff-6` |
| flat timing across the levels with extracted parasitics | func SS setup +8.6 ps, hold +30.2 ps; func and shift FF hold -7.4 ps on the same 5 hops (missed); shift SS passes | `make flat-timing`, run `own-4` |
| port budgets (west 450 ps, east 400 ps, AXI4 550 ps, AXI4-Lite 1.0 ns) and port skew | met at every level; port skew at SS bank 5.2 ps, walk engine 15.5 ps, top 31.4 ps | sign-off runs above |
| skew across the partition boundaries (our bar, 50 ps) | worst 39.6 ps (walk engine to top, SS) | `make clock-report`, run `own-4` |
| one request per cycle on hits, 64 GB/s | 64.0 GB/s | testbench `+test=workload`, every sign-off run |
| fixed latency, at most 10 cycles, equal for every bank | 8 cycles in every run and every bank | testbench, all runs |
| SLVT at most 25% of cells | bank 0.2%, walk engine 1.8%, top 0% | `make layout-figures`, run `own-4` |
| utilization 54% per bank, 55% walk engine | bank 55.1%, walk engine 55.7% | `make layout-figures`, run `own-4` |
| plain channels at most 12 um | 8.16 um beside the walk engine | `make layout-figures`, run `own-4` |
| outline 2:1, die areas fixed at RTL freeze | 480 x 240 um (115,200 um2), bank 12,969 um2, walk engine 11,388 um2, all within their goals | sign-off `goals` |
| static IR drop at most 2% per rail (0.8% partition, 1.2% top) | bank 0.749% / 0.387%, walk engine 0.459% / 0.684%, top 0.863% / 0.767% | sign-off runs above |
| clock slew at most 60 ps (TT) | bank 22.5 ps, walk engine 25.0 ps, top 65.6 ps at one register (missed) | sign-off runs above |
| slew at most 0.32 ns | bank 0.2880 ns, walk engine 0.3013 ns, top 0.3331 ns on 6 pins at SS, none over when rebuilt | sign-off runs above |
| DRC and LVS (no class beyond a stock block's) | pass at every level (markers only in the classes a stock block breaks too) | sign-off runs above |
| coverage 90% of lines and branches | bank 100% and 100%, walk engine 99.4% and 98.4%, top 99.5% and 98.7% | sign-off runs above |
| mutants 26 of 30 and 14 of 20 | top 26 and 19; with each partition's own bench, bank 28 and 19, walk engine 26 and 16; by the top's bench alone, which is what a release counts, bank 25 and walk engine 24 (missed at release) | sign-off runs above, `bank-release-1`, `walk-release-1`, `runs/mutants.rst` |
| scan shift through every chain, four-state reset | pass at every level (4 chains: 4,809 per bank, 6,330 walk engine, 33,172 and 230 at the top); 17 control outputs known after every reset, `host_req_ready` 260 to 262 cycles after | `make scan-shift reset-x`, run `own-4` |
| fence lifts within 1,200 cycles once DRAM answers | 153 cycles at depth 16, 91 to 118 at depths 8 and 11 | testbench `fence_lift_bank0`, `runs/fence_lift.rst` |
| cells (estimate 109,000) | 24,412 per bank, 33,936 walk engine, 20,988 top at synthesis | sign-off `size` |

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
| die `rme` | 480 x 240 (2:1) | | 60.2% of the core, partitions included (`top-signoff-5`) |
| core `rme` | 0.216 to 479.784 by 0.27 to 239.49 | | |
| `rme_bank` (4) | 146.448 x 88.56 | (12.144, 150.93) R0, (321.384, 150.93) MY, (12.144, 0.27) MX, (321.384, 0.27) R180 | 55.1% |
| `rme_walk` | 146.448 x 77.76 (71.28 at the freeze) | (166.752, 156.73) R0 | 55.7% |

Utilization counts cells, taps and macros over the core on the final
layouts (`make layout-figures`, run `own-4`).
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

## Release

Release 1.0 is the clean `make signoff` of commit 8a7ba0e, its release runs
and the hand-off views that `make handoff` built from its databases
(`runs/release_candidate_1.rst`). It is not signed off: the top fails its own
sign-off on hold, slew and one clock pin, and a release run fails at both
partitions on mutants counted by the top's bench alone. The hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, port budgets and
pin orders, with a manifest) are built in `build/handoff/`, and the text
views are committed under `handoff/`.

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

- Top: hold at FF misses by 4.2 ps on one path from `clk_lite` to `clk`
  (`u_control.request_merge` to `frame_valid`, `top-signoff-6`), which the
  flow's ECO read as met because its session mixes the corners in the
  generated clock's latency; and the reset's first register, at its pin on
  the south edge, sees 65.6 ps of clock slew against 60 (`top-signoff-5`),
  with no leaf of the register tree within 55 um. Neither has a fix yet.
- Release: by the top's bench alone, which is what a release counts, the
  bank catches 25 and the walk engine 24 of 30 mutants, against 26.
  `runs/mutants.rst` gives each survivor's reason; each partition meets the
  bar with its own bench.
- DR-26 and DR-27 (the fence bound at a 16-cycle DRAM, and a fence with the
  free-frame list empty) have their tests planned, not written.
- Known behaviours, specified: a burst of changes to more pages of one bank
  than its pending table holds fences that bank, and admission closes for
  every bank until the fence lifts, within 1,200 cycles once DRAM answers
  while the free-frame list has frames; merges stall when firmware keeps
  the free-frame list full and nothing splits.
