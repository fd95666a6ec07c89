# Elbert-RME

**Release 1.1, commit b15f4b7, is signed off.** One clean
`make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7` on that commit gave
SIGNOFF PASS at `rme_bank`, `rme_walk` and `rme` (runs `bank-signoff-13`,
`walk-signoff-12`, `top-signoff-14`), every own check passed (`own-10`), and
`signoff run --release` passed at every level (`bank-release-7`,
`walk-release-6`, `top-release-5`). The record is `runs/release_1.1.rst`.

Release 1.1 changes the top's test interface: eight scan chains instead of
two, one for each bank, one for the walk engine, two for the top's `clk`
registers split by location and one for its `clk_lite` registers, each with
its own `scan_in`/`scan_out` pair and with `scan_out` held at 0 in function
mode. The longest chain falls from 33,172 stages to 6,332. The partitions
are release 1.0.1's: their layouts, abstracts, timing views and netlists
have the same sha256, and their pictures and sign-off figures are the same.
Its first clean run, on commit 2165b08, missed the top's clock slew at one
`clk_lite` register placed 65.6 um from its clock leaf (64.0 ps at TT
against 60 ps, `runs/release_1.1_run_1.rst`); commit 07ccf5b keeps the
`clk_lite` registers within reach of their leaf as the `clk` registers
were, and the second clean run is the release.

The earlier releases: 1.0.1, commit bce83f2 (`runs/release_1.0.1.rst`), is
release 1.0's design with the hand-off SDC comparison made independent of
the order in which `write_sdc` writes a partition's derates, which in
release 1.0 could fail a clean run on another machine at random; 1.0,
commit c9637ad (`runs/release_1.0.rst`), was the first signed-off release.
Both have the two chains of release 1.0.

Release 1.2, the power and area recovery, is under way on this branch and
is not signed off: its clock gating, pending-table change and hold-repair
changes are described below under "Release 1.2 in progress". Release 1.1 is
rebuilt from its own commit, with the same command from an empty build
folder:

    git clone <this repository> rme-1.1 && cd rme-1.1 && git checkout b15f4b7
    make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7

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

## Status

Release 1.1 was built by one `make -j3 -k signoff PARTITION_THREADS=7
TOP_THREADS=7` from a fresh clone of commit b15f4b7 and an empty build
folder, in 218 minutes. It built every level from synthesis to GDS, ran
`signoff run` in both modes at SS, TT and FF with extracted parasitics, and
then our own checks. It gave SIGNOFF PASS at `rme_bank` (`bank-signoff-13`),
`rme_walk` (`walk-signoff-12`) and `rme` (`top-signoff-14`), and our own
checks (`own-10`: scan shift through all eight chains at their expected
lengths, the four-state reset with every `scan_out` known and 0, flat
timing, the clock report and the layout figures) all pass.
`signoff run --release` passed at every level on the same databases
(`bank-release-7`, `walk-release-6`, `top-release-5`), and `make handoff`
built the hand-off views from them. `signoff/pending` holds no row.

The top's clock trunks run on M6 and M7 at double spacing and are estimated
at what extraction reads for them, and the routed ECO sets a partition's
clock chain against the clock report where a boundary stands above 40 ps
(`runs/clock_routing.rst`). Every partition boundary stands at 28.7 ps or
less at SS and 23.7 ps or less at FF. Against release 1.0 the top's setup
slack at SS fell from +42.0 to +30.7 ps and its power rose by 0.8%, with
their causes in the release record.

## Release 1.2 in progress

Release 1.2 recovers power and area without changing a port or a pin. It is
not signed off. Since the trials below, four faults have been mended and the
clock tree has changed:

- A `MERGE` request is answered when it starts and refused at once while
  context 11 is busy or another context owns the page, so a request can no
  longer hold the merge path while a split waits for a frame; a merge's
  frame counts once against a `FRAME_PUSH`. Two new testbench cases fail on
  the old RTL and pass on the new (`runs/merge_path_1.2.rst`).
- The shift SDCs leave `scan_en` free, so OpenSTA times the gated
  registers in shift (3,648 of the bank's 4,809 flip-flops had no clock
  under the old SDC), and the reset check also resets from a running state
  in each `lite_phase`.
- `make clock-slew`, a new own check, holds every clock tree pin to 60 ps
  at TT. The walk engine's routed tree read 87.5 ps at leaf buffer inputs;
  branch nets of more than eight leaf buffers are now split after the tree
  (`runs/clock_slew_1.2.rst`).

The clean build on 6e01b7e (started empty on 2be4832, continued from the
tree stage on 6e01b7e) gave SIGNOFF PASS at `rme_bank` and `rme_walk`
(29 checks each; bank 20.86 mW, setup +42.1 ps, hold +4.4 ps; walk engine
21.91 mW, +12.9 ps, +10.5 ps). Its walk engine's tree meets the slew bar
(45.2 ps); the top's misses it at four pins of one branch (71.5 ps), and the
top's sign-off had not ended when this was written. The trial figures
follow.

- A free pending-table entry now holds its fields (commit 7b040b5). The
  bank's outputs and registers are proved equal to release 1.1's in every
  cycle from power-up by `make bank-equiv`, a k-induction of depth 3 with
  the SRAMs cut out and their read words shared. Its self-test refuses an
  entry whose wait mask loads one edge late.
- Synthesis clocks every enable group of four or more flip-flops through
  a kit clock gate, except port registers, whose clock sets the port skew
  (the count behind the threshold is `runs/power_count_1.2.rst`). The gates
  are cloned by register cluster and sized to the ungated registers' mean
  arrival. Every scan chain is restitched by clock leaf after the tree, and
  hold repair may use the kit's hold cells, with scan hops inside one leaf
  repaired to 10 ps. The top has no gates of its own beyond the `clk_lite`
  divider, since the count found nothing to save there.
- The partitions have new outlines, since gating left them below their
  utilization targets: the bank is 135.216 x 88.56 um and the walk engine
  168.912 x 58.32 um. The top keeps its die, its columns and its pins
  (`runs/partitions_1.2.rst`).
- The top's clock tree no longer hangs the entry column's late leaves on
  chains from the root. Their branch buffer is cloned at them, which takes
  the leaf-balancing buffers from 139 to 36 in run `top-trial-2`
  (`runs/top_clock_1.2.rst`). The count still depends on the placement: a
  later placement needed 200, with the tree's two halves 15 to 25 ps apart.

The top built on those partitions (run `top-trial-2`, `runs/top_trial_1.2.rst`)
passes 27 of sign-off's checks and fails four. `levels` and `record` fail
because the figures moved from release 1.1's record, as intended. `clocks`
fails on 67.6 ps of clock slew at TT at 12 `clk_lite` registers, whose leaf
buffer had been moved too far from them, and `rebuilt` on the north edge's
pins, which had moved with the wider walk engine. Both are fixed in the flow
and were checked through global route only (`top-trial-3`). Our own checks
pass on that build (`own-11`).

| figure | release 1.1 | release 1.2 trials |
|---|---|---|
| power at SS, partitions at their own runs | top 161.46 mW, bank 27.07, walk engine 27.68 | top 129.35 mW (target at most 145.0), bank 20.88, walk engine 21.88 |
| hold cells | bank 4,133, walk engine 5,698, top 9,346 | bank 768, walk engine 1,801, top 2,314 (targets 2,066, 2,849, 4,673) |
| cell area | bank 4,089, walk engine 5,752, top 5,524 um2 | 3,431, 4,864, 5,071 um2 |
| utilization | bank 55.1%, walk engine 55.7% | 54.0%, 55.4% |
| setup at SS | bank +127.2, walk engine +8.5, top +30.7 ps | +39.3, +17.4, +13.8 ps |
| hold at FF | bank +13.1, walk engine +14.8, top +3.0 ps | +13.1, +10.7, +7.7 ps |
| flat timing, func | SS setup +8.6 ps, FF hold +7.3 ps | SS setup +6.1 ps, FF hold +7.7 ps |
| worst partition boundary, SS / FF | 28.7 / 23.7 ps | 38.8 / 33.5 ps |
| port skew at SS | bank 5.2, walk engine 15.5, top 18.3 ps | 9.9, 16.6, 30.3 ps |
| clock slew at TT (sign-off) | within 60 ps | bank 37.4, walk engine 45.9, top 67.6 ps (fails) |

The runs are `bank-trial-3`, `walk-trial-3`, `top-trial-2` and `own-11`,
against release 1.1's `bank-signoff-13`, `walk-signoff-12`, `top-signoff-14`
and `own-10`. The hold margins are now derived from these runs (the
specification's "Hold repair"): 10 ps for the bank, 15 ps for the walk
engine and 18 ps for the top, against 20 ps in the trials. The clean builds
above used them.

Still to do: the top's tree within the slew bar, then the clean run from an
empty build folder on the landed commit, the release runs, `--record`,
`make handoff` and the release record.

## Targets and results

Every figure comes from release 1.1's run on commit b15f4b7: sign-off runs
`bank-signoff-13`, `walk-signoff-12` and `top-signoff-14`, the release runs
`bank-release-7`, `walk-release-6` and `top-release-5`, and our own checks
in run `own-10`. The partitions' figures equal release 1.0's and 1.0.1's.
The fence-lift figures come from the testbench runs that their row names.

| target (the specification's) | result | from |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup at SS: bank +127.2 ps, walk engine +8.5 ps, top +30.7 ps. Hold at FF: bank +13.1 ps, walk engine +14.8 ps, top +3.0 ps | sign-off `slack` |
| flat timing across the levels with extracted parasitics | func SS setup +8.6 ps and hold +26.9 ps, func FF setup +212.5 ps and hold +7.3 ps; shift passes at SS and FF | `make flat-timing` |
| port budgets (west 450 ps, east 400 ps, AXI4 550 ps, AXI4-Lite 1.0 ns) and port skew | met at every level. Port skew at SS: bank 5.2 ps, walk engine 15.5 ps, top 18.3 ps | sign-off `clocks` |
| skew across the partition boundaries (our bar, the port skew's 50 ps) | 28.7 ps at SS and 23.7 ps at FF at most (bank 0); walk engine 22.9 and 18.5 ps | `make clock-report` |
| one request per cycle on hits, 64 GB/s | 64.0 GB/s | testbench `+test=workload`, top |
| fixed latency, at most 10 cycles, equal for every bank | 8 cycles in every run and every bank | testbench, top |
| SLVT at most 25% of cells | bank 0.2%, walk engine 1.8%, top 0% | `make layout-figures` |
| utilization 54% per bank, 55% walk engine | bank 55.1%, walk engine 55.7% | `make layout-figures` |
| plain channels at most 12 um | 8.16 um beside the walk engine | `make layout-figures` |
| outline 2:1, die areas fixed at RTL freeze | 480 x 240 um (115,200 um2), bank 12,969 um2, walk engine 11,388 um2, all within their goals | sign-off `goals` |
| static IR drop at most 2% per rail (0.8% partition, 1.2% top) | VDD / VSS: bank 0.787% / 0.387%, walk engine 0.459% / 0.684%, top 0.911% / 0.792% | sign-off `ir` |
| clock slew at most 60 ps (TT) | bank 22.5 ps, walk engine 25.0 ps, top 29.2 ps at TT. Worst register or macro clock pin at SS and FF: bank 25.9 and 21.9 ps, walk engine 43.3 and 33.1 ps (a register file's clock pin), top 32.8 and 28.2 ps | sign-off `clocks`, `make clock-report` |
| slew at most 0.32 ns | bank 0.2880 ns, walk engine 0.3013 ns, top 0.2532 ns | sign-off `electrical` |
| DRC and LVS (no class beyond a stock block's) | pass at every level (markers only in the classes a stock block breaks too) | sign-off `drc`, `lvs` |
| coverage 90% of lines and branches, by each level's own testbench | bank 100% and 100% (`rme_bank_tb`), walk engine 99.2% and 98.1% (`rme_walk_tb`), top 99.5% and 98.7% (`rme_tb`) | release runs |
| mutants 26 of 30 and 14 of 20, by each level's own testbench | bank 28 and 19, walk engine 26 and 16, top 26 and 19 | release runs |
| scan shift through every chain, four-state reset | pass at every level: eight chains at the top at their expected lengths, 4,811 through each bank, 6,332 through the walk engine, 3,805 and 3,805 through the top's `clk` registers and 232 on `clk_lite`. 17 control outputs and all eight `scan_out` known after every reset, `scan_out` 0, `host_req_ready` 260 to 262 cycles after | `make scan-shift reset-x` |
| fence lifts within 1,200 cycles once DRAM answers | 153 cycles at depth 16 with DRAM answering in 2 to 6 cycles, 175 cycles with DRAM at 16 cycles | testbench cases `fence_lift_bank0` (`runs/fence_lift.rst`) and `fence_lift_bank0_dram16` (run `dr-bench-1`, `runs/dr_26_27.rst`) |
| cells (estimate 109,000) | 24,412 per bank, 33,936 walk engine, 21,032 top at synthesis | sign-off `size` |
| power on each level's workload, SS | bank 27.07 mW (`rme_bank_tb`), walk engine 27.68 mW (`rme_walk_tb`), top 161.5 mW with each bank and the walk engine at its own run's figure | sign-off `power` |

The latency of 8 cycles is counted from the clock edge that takes a request
on `host_req_` to the edge that drives it on `media_req_`. Every figure that
touches an SRAM or regfile rests on the kit's typical-only macro views and is
an estimate.

## RTL freeze

The RTL is frozen at the commit that adds this section (973eea3). A later
RTL change needs a reason from a report, a review or a failing test, written
in its commit. Five changes have been made since:

| commit | change | reason |
|---|---|---|
| 5c61bd4 | admission closes while any bank is fenced | the failing case `fence_lift_bank0` (`runs/fence_lift.rst`) |
| 1f0fac2 | eight scan chains at the top, each with its own `scan_in` and `scan_out`, and `scan_out` 0 in function mode (release 1.1, the top alone) | the longest chain's shift time and DR-29 (`runs/release_1.1.rst`) |
| 7b040b5 | a free pending-table entry holds its fields, loading them only when it is taken and on its updates | power (release 1.2); the bank's outputs are proved equal to release 1.1's (`make bank-equiv`) |
| 9d41999 | a `MERGE` request is answered as it is decided, and a merge's frame counts once against a `FRAME_PUSH` | failing cases `merge_no_frames` and `push_after_done` (`runs/merge_path_1.2.rst`) |
| 2fcd057 | a merge that finds its page mapped but not split hands the page back to the miss queue, and walk contexts no longer leave the last frame to the merge context | the failing cases of `tests/cases/merge_unsplit.txt` (`runs/merge_unsplit_1.2.rst`) |

Release 1.2's clock gating changes no RTL: synthesis inserts the kit's
clock gates (the specification's "Clock gating").

| outline | size (um) | origin in the top (um), orientation | utilization |
|---|---|---|---|
| die `rme` | 480 x 240 (2:1) | | 60.0% of the core, partitions included (release 1.1, final stage report) |
| core `rme` | 0.216 to 479.784 by 0.27 to 239.49 | | |
| `rme_bank` (4) | 146.448 x 88.56 | (12.144, 150.93) R0, (321.384, 150.93) MY, (12.144, 0.27) MX, (321.384, 0.27) R180 | 55.1% |
| `rme_walk` | 146.448 x 77.76 (71.28 at the freeze) | (166.752, 156.73) R0 | 55.7% |

Utilization counts cells, taps and macros over the core on the final
layouts (`make layout-figures`, run `own-10`).
The walk engine's outline grew after the freeze, with no RTL change, to
bring its utilization to the target (`runs/second_pass.rst`). The table
gives release 1.1. Release 1.2 narrows the bank to 135.216 x 88.56 um and
sets the walk engine at 168.912 x 58.32 um, at 54.0% and 55.4% (the
specification's "As placed").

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
macro's centre line. The top routes to M7, with its clock trunks on M6 and M7 at double
spacing, and carries power on an M8 and M9 mesh with via stacks onto the partitions' straps. The data registers of the
entry stage are held at the west end of the request band during placement,
and those of E7 and the exit register at the east end. The specification
derives the sizes.

## Using it

The machine's `signoff` command is the project's sign-off, and the flow needs
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, KLayout, Verilator
and Icarus Verilog as installed on the `chip` machine image.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: the hand-off SDC comparison's self-test, lock, design rules, testbench, coverage and mutants of every level, bank and walk-engine placement with the floorplan check, top synthesis, early sign-off of every level |
| `make -j3 signoff PARTITION_THREADS=7 TOP_THREADS=7` | every level from synthesis to GDS (partition ECOs included), `signoff run` at every level, then our own checks; the partitions build side by side, and their sign-off runs (4 threads each) beside the top's build |
| `make own-checks` | scan shift through every chain, the four-state reset simulation, flat timing across the levels, the clock report, the clock slew at every tree pin at TT and the layout figures |
| `make top-clock-report` | the clock report on the top's final layout at SS and FF, with its worst boundary (also run at the end of every top build) |
| `make top-port-hold` | the worst hold at FF from each interface's inputs and to the outputs, on the final top with sign-off's SPEF (after `make signoff`) |
| `make clock-leaves` | mean arrival of each level's register leaves by region on the tree's estimate, the global-route estimate and the final parasitics |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists with and without scan, SPEF and SDC of every level, the port budgets and the pin orders of every edge, with a manifest, in `build/handoff/` |
| `make handoff-text` | only the text views (resolved SDC, port budgets, pin orders), which every sign-off run compares with the copies in `handoff/`; `make handoff-copy` refreshes those copies |
| `make hold-split HOLD_TIMING=DIR` | the worst hold of a sign-off run's timing folder (`OUT/timing/func/FF`), scan hops within one clock leaf apart from every other endpoint, for the hold margins |
| `make bank-equiv` | the k-induction proof that the bank's outputs equal release 1.1's from power-up (`make bank-equiv-selftest` refuses a spoiled entry) |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make place` | synthesis, floorplan and placement of every level |
| `make model` | the Murphi protocol models (rumur), outside CI |

Each stage keeps its database and runs again only when the content of its
inputs changes. Every own check has a self-test target (`scan-shift-selftest`,
`reset-x-selftest`, `flat-timing-selftest`, `clock-report-selftest`,
`layout-figures-selftest`, `handoff-sdc-selftest`) that feeds it a spoiled
input and passes only if the check fails on it. The scan restitch's guard
has one too at each partition (`bank-scan-guard-selftest`,
`walk-scan-guard-selftest`).

## Release

Release 1.1 is commit b15f4b7, recorded in `runs/release_1.1.rst` with its
clean run, release runs, verdicts by check, worst paths, clock report, hold
buffers by stage, scan chains, layout pictures, the comparison of the
partitions with release 1.0.1 and of the top with release 1.0, and the
hand-off manifest. Its first clean run, which missed, is
`runs/release_1.1_run_1.rst`. Release 1.0.1 is commit bce83f2
(`runs/release_1.0.1.rst`) and release 1.0 is commit c9637ad
(`runs/release_1.0.rst`). The hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlists, SPEF, SDC, port budgets and pin orders, with a manifest)
are built in `build/handoff/` by `make handoff`, and the text views are
committed under `handoff/`, equal to the built ones. The earlier records
are release candidate 2 on commit 213a50c, not signed off on our clock
report (`runs/release_candidate_2.rst`), and release candidate 1 on commit
8a7ba0e, not signed off (`runs/release_candidate_1.rst`).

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

`signoff/pending` holds no row. Release 1.2 is not signed off: its clean run
is still to come, and the open points of its trials are listed in
`runs/top_trial_1.2.rst` and under "Release 1.2 in progress" above. The
top's clock tree has four pins over the 60 ps slew bar at TT
(`make clock-slew`, 71.5 ps at worst, `runs/clock_slew_1.2.rst`).

Seen in the builds and left for a later release:

- The top repairs hold with 9,346 buffers in release 1.1 (8,679 after its
  clock tree, 2 on the `clk_lite` crossings and 665 after global route;
  9,270 in release 1.0), against 7,854 flip-flops of its own, 12.3% of its
  cell area. The repair works to a 20 ps margin over the 8 ps hold
  uncertainty, with `scan_en` free so that shift paths are repaired too
  (`runs/top_cts_hold.rst`), and routing takes 16.9 ps of that margin at
  the top against 5 to 7 ps at the partitions. The figures for power and
  area recovery at every level are in `runs/release_1.1.rst`.
- The top's worst hold endpoint at FF has 3.0 ps of margin, an entry stage
  register behind the west edge's input buffers (`u_entry.e0_page[15]`);
  in release 1.0 it was the delay line at 3.4 ps.
- The top's clock tree hangs 38 leaves again on chains of 139 buffers to
  balance their arrival (10 leaves and 26 buffers in release 1.0), which
  takes 1.7 mW; why the tree needs them on release 1.1's placement was not
  traced.
- The four-state reset check of release 1.1's clean run asserted the
  fourth `clk` edge of `rst_n`, by which the specification gives every
  valid and ready output at its reset level, for the readies only, and the
  valids only by the end of the reset. Commit e5e7c82, after the release,
  asserts it for every valid, ready and interrupt output and the first
  `clk_lite` edge of `ctl_aresetn` alone for the outputs that it resets,
  unknown counting as a miss. It passes on release 1.1's RTL, and its
  self-test fails on a `media_req_valid` reset one `clk` stage late and a
  `ctl_bvalid` reset one `clk_lite` stage late (run `reset-x-1`).
- The slot south of the request band between the lower banks (162.8 x
  88.6 um) holds no partition, and 242 top cells stand in it (0.3% of its
  area; 1.8% in release 1.0).
- The partitions come out of routing up to 8.5 ps later against the top's
  registers than the tree stage set them (release 1.1, SS; 9.8 to 16.7 ps
  in release 1.0). The cause was not traced. The routed ECO can move a
  partition later and not earlier, since the top's libraries hold LVT and
  RVT only.
- Known behaviours, specified: a burst of changes to more pages of one bank
  than its pending table holds fences that bank, and admission closes for
  every bank until the fence lifts, within 1,200 cycles once DRAM answers
  while the free-frame list has frames. With the list empty the fence waits
  for a frame (DR-27, case `fence_no_frames`). Merges stall when firmware
  keeps the free-frame list full and nothing splits.
