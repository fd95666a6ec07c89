# Elbert-RME

**Release 1.2 gives SIGNOFF PASS at every level.** Its RTL is that of
commit 2fcd057 and its layout inputs those of 29c47b2. The layouts were built
in one build folder from empty, and on the release commit every stage key
of every level equals the build's, so `make` rebuilds nothing. `signoff run`
with `--record` passed at `rme_bank`, `rme_walk` and `rme` (runs
`bank-signoff-14`, `walk-signoff-13`, `top-signoff-15`), and
`signoff run --release` passed at every level (`bank-release-8`,
`walk-release-7`, `top-release-6`). Two of our own checks miss their bars
(`own-12`): one partition boundary, into and out of `u_bank0`, stands at
67.0 ps at SS against 50 ps, and eight tree pins inside the partitions read
61.5 to 66.0 ps of clock slew at TT against 60 ps. The record is
`runs/release_1.2.rst`, and both misses are under "Open items".

Release 1.2 recovers power and area without changing a port or a pin. The
top's power at SS falls from 161.5 to 129.5 mW, the bank's from 27.1 to
20.9 mW and the walk engine's from 27.7 to 21.9 mW. It also carries the
repairs of the merge path, so that firmware with an empty free-frame list
can always free a frame by merging a split page that no walk holds.

The earlier releases are 1.1, commit b15f4b7 (`runs/release_1.1.rst`), the
last release that meets every own check, with eight scan chains; 1.0.1,
commit bce83f2 (`runs/release_1.0.1.rst`), release 1.0's design with an
order-independent hand-off SDC comparison; and 1.0, commit c9637ad
(`runs/release_1.0.rst`), the first signed-off release. Each is rebuilt
from its own commit with the same command from an empty build folder:

    git clone <this repository> rme && cd rme && git checkout <commit>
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

Release 1.2's build started from an empty folder in a fresh clone. The
bank and the walk engine were built in one run each from synthesis to
their timing views. The top's first run stopped in global route when its
tree stage read the `clk_lite` root over the slew bar; once the fix was in
(commit 29c47b2), the same make target found the tree stage's key changed
and built the tree and every later stage again on the same placement. The
commits since then change testbenches, test cases, our own checks and
documents.

Sign-off ran in both modes at SS, TT and FF with extracted parasitics, and
every level passed every check. The top's shift mode times all 7,858 clock
pins of the top, the 232 `clk_lite` registers behind the divider's gate
among them, and leaves no register clock pin without a clock; each
partition's shift mode does the same for the registers behind its clock
gates. Our own checks
then ran on the same databases: scan shift through all eight chains, the
four-state reset, flat timing and the layout figures pass, and the clock
report and the clock slew at tree pins fail as described above.

`signoff/pending` holds no row.

## Release 1.2

Release 1.2 changes the RTL in three places (see "RTL freeze") and the flow
in several:

- A free pending-table entry holds its fields, so that synthesis can put
  every enable group of four or more flip-flops behind a kit clock gate.
  `make bank-equiv` proves the bank's outputs and registers equal to
  release 1.1's in every cycle from power-up.
- A `MERGE` request starts or is refused at once, a merge's frame counts
  once against a `FRAME_PUSH`, and a merge that finds its page mapped but
  not split hands the page back to the miss queue. Context 11 therefore
  never waits for a frame, and with the list empty a merge of a split page
  that no walk holds can always start (`runs/merge_path_1.2.rst`,
  `runs/merge_unsplit_1.2.rst`).
- The partitions have narrower outlines: the bank is 135.216 x 88.56 um and
  the walk engine 168.912 x 58.32 um. The top keeps its die, columns and
  pins (`runs/partitions_1.2.rst`).
- Every scan chain is restitched by clock leaf after the tree, hold repair
  may use the kit's hold cells, and the hold margins are 10 ps at the bank,
  15 ps at the walk engine and 18 ps at the top (the specification's "Hold
  repair").
- The shift SDCs leave `scan_en` free, so OpenSTA times the gated
  registers in shift.
- Branch nets of more than eight leaf buffers are split after the tree at
  every level, and the top also splits feed nets of more than three branch
  buffers and drives its `clk_lite` root from a BUFx4 beside the gate
  (`runs/clock_slew_1.2.rst`).

| figure | release 1.1 | release 1.2 |
|---|---|---|
| power at SS, each level on its own workload | bank 27.07 mW, walk engine 27.68, top 161.46 | 20.86, 21.88, 129.46 mW |
| cell area | 4,089, 5,752, 5,524 um2 | 3,401, 4,914, 5,008 um2 |
| setup at SS | +127.2, +8.5, +30.7 ps | +42.1, +15.2, +15.7 ps |
| hold at FF | +13.1, +14.8, +3.0 ps | +4.4, +11.3, +12.4 ps |
| flat timing, func | SS setup +8.6 ps, FF hold +7.3 ps | SS setup +15.6 ps, FF hold +2.6 ps |
| worst partition boundary, SS / FF | 28.7 / 23.7 ps | 67.0 / 48.4 ps (fails at SS) |
| port skew at SS | 5.2, 15.5, 18.3 ps | 9.5, 29.1, 15.9 ps |

Release 1.1's figures come from `bank-signoff-13`, `walk-signoff-12`,
`top-signoff-14` and `own-10`, release 1.2's from `bank-signoff-14`,
`walk-signoff-13`, `top-signoff-15` and `own-12`. The bank's hold slack is
lower because its hold margin fell from 20 to 10 ps. Flat timing now counts
the port budgets from the top's own registers as the top's sign-off does;
before that change it read the same layout at -5.9 ps (`runs/release_1.2.rst`).

## Targets and results

Every figure comes from release 1.2: sign-off runs `bank-signoff-14`,
`walk-signoff-13` and `top-signoff-15`, the release runs `bank-release-8`,
`walk-release-7` and `top-release-6`, and our own checks in run `own-12`.
The fence-lift figures come from the top testbench's `+test=cases` run in
`top-signoff-15`.

| target (the specification's) | result | from |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup at SS: bank +42.1 ps, walk engine +15.2 ps, top +15.7 ps. Hold at FF: bank +4.4 ps, walk engine +11.3 ps, top +12.4 ps | sign-off `slack` |
| flat timing across the levels with extracted parasitics | func SS setup +15.6 ps and hold +23.7 ps, func FF setup +211.1 ps and hold +2.6 ps; shift passes at SS and FF. Port budgets count from the top's own registers, as at the top's sign-off | `make flat-timing` |
| port budgets (west 450 ps, east 400 ps, AXI4 550 ps, AXI4-Lite 1.0 ns) and port skew | met at every level. Port skew at SS: bank 9.5 ps, walk engine 29.1 ps, top 15.9 ps on `clk` and 63.4 ps on `clk_lite` (bar 100 ps) | sign-off `clocks` |
| skew across the partition boundaries (our bar, the port skew's 50 ps) | fails at `u_bank0`: 67.0 ps at SS and 48.4 ps at FF. The other banks 40.0 ps at SS at most, the walk engine 30.5 ps | `make clock-report` |
| one request per cycle on hits, 64 GB/s | 64.0 GB/s | testbench `+test=workload`, top |
| fixed latency, at most 10 cycles, equal for every bank | 8 cycles in every run and every bank | testbench, top |
| SLVT at most 25% of cells | bank 1.2%, walk engine 1.6%, top 0% | `make layout-figures` |
| utilization 54% per bank, 55% walk engine | bank 53.8%, walk engine 55.9% | `make layout-figures` |
| plain channels at most 12 um | 8.18 um beside the walk engine | `make layout-figures` |
| outline 2:1, die areas fixed at RTL freeze | 480 x 240 um (115,200 um2), bank 11,975 um2, walk engine 9,851 um2, all within their goals | sign-off `goals` |
| static IR drop at most 2% per rail (0.8% partition, 1.2% top) | VDD / VSS: bank 0.595% / 0.398%, walk engine 0.586% / 0.564%, top 0.753% / 0.649% | sign-off `ir` |
| clock slew at most 60 ps (TT) | register and macro clock pins: bank 38.2 ps, walk engine 44.4 ps, top 29.7 ps. Every tree pin: fails at eight pins inside the partitions, 61.5 to 66.0 ps in the top's context (the bank's first tree pins and two walk engine branch buffers); the walk engine at its own level 65.0 ps, the bank 53.0 ps; the top's own tree 45.7 ps at worst | sign-off `clocks`, `make clock-slew` |
| slew at most 0.32 ns | bank 0.3074 ns, walk engine 0.3132 ns, top 0.2670 ns | sign-off `electrical` |
| DRC and LVS (no class beyond a stock block's) | pass at every level (markers only in the classes a stock block breaks too) | sign-off `drc`, `lvs` |
| coverage 90% of lines and branches, by each level's own testbench | bank 100% and 100% (`rme_bank_tb`), walk engine 99.2% and 98.2% (`rme_walk_tb`), top 99.5% and 98.7% (`rme_tb`) | release runs |
| mutants 26 of 30 and 14 of 20, by each level's own testbench | bank 28 and 19, walk engine 26 and 16, top 26 and 18 | release runs |
| scan shift through every chain, four-state reset | pass at every level: eight chains at the top at their expected lengths, 4,811 through each bank, 6,338 through the walk engine, 3,805 and 3,805 through the top's `clk` registers and 232 on `clk_lite`. 17 control outputs and all eight `scan_out` known after every reset, `scan_out` 0, `host_req_ready` 260 to 262 cycles after | `make scan-shift reset-x` |
| fence lifts within 1,200 cycles once DRAM answers | case `fence_lift_bank0`: the bank reads unfenced 175 cycles after the writes are released and `host_req_ready` rises after 165, with DRAM answering in 2 to 6 cycles; 328 and 182 cycles with DRAM at 16 cycles (`fence_lift_bank0_dram16`) | testbench, top |
| cells (estimate 109,000) | 19,278 per bank, 29,238 walk engine, 21,032 top at synthesis, 127,382 in all | sign-off `size` |
| power on each level's workload, SS | bank 20.86 mW (`rme_bank_tb`), walk engine 21.88 mW (`rme_walk_tb`), top 129.46 mW with each bank and the walk engine at its own run's figure | sign-off `power` |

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
| die `rme` | 480 x 240 (2:1) | | |
| core `rme` | 0.216 to 479.784 by 0.27 to 239.49 | | |
| `rme_bank` (4) | 135.216 x 88.56 (146.448 x 88.56 at the freeze) | (12.144, 150.93) R0, (332.616, 150.93) MY, (12.144, 0.27) MX, (332.616, 0.27) R180 | 53.8% |
| `rme_walk` | 168.912 x 58.32 (146.448 x 71.28 at the freeze) | (155.52, 176.17) R0 | 55.9% |

Utilization counts cells, taps and macros over the core on the final
layouts of release 1.2 (`make layout-figures`, run `own-12`). Both
outlines changed after the freeze with no RTL change, to keep utilization
at its target: the walk engine grew in release 1.0 (`runs/second_pass.rst`),
and release 1.2's clock gating took both partitions below their targets,
so the bank narrowed and the walk engine became wider and lower (the
specification's "As placed", `runs/partitions_1.2.rst`). The die, its
columns and every pin stayed where they were.

## Floorplan

The die is 480 x 240 um. Two rows of banks lie about a 62 um request band
through the centre, mirrored (R0, MY, MX, R180) so that every bank's ports
face the band and the centre. The walk engine sits on the north edge between
the two upper banks, under the AXI4 pins, with 8.16 and 8.18 um channels to the banks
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

Release 1.2 is recorded in `runs/release_1.2.rst` with its build, its
sign-off and release runs, the figures against release 1.1, our own checks
and what they leave open. Release 1.1 is commit b15f4b7, recorded in
`runs/release_1.1.rst` with its clean run, release runs, verdicts by check,
worst paths, clock report, hold buffers by stage, scan chains, layout
pictures and the hand-off manifest; its first clean run, which missed, is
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

`signoff/pending` holds no row. Two of our own checks fail on release 1.2:

- The clock report puts the boundary into and out of `u_bank0` at 67.0 ps
  at SS (48.4 ps at FF), against the port skew's 50 ps. The bank's
  registers arrive at a mean of 435.5 ps against the top's 378.3 ps, while
  `u_bank2`'s arrive at 383.8 ps. `u_bank0` is the bank farthest from the
  clock pin, and its clock comes through a chain of seven LVT BUFx24 over
  about 248 um. The routed ECO can lengthen such a chain but not shorten
  it, since it swaps cells only between LVT and RVT. A chain of fewer,
  wider-spaced repeaters would take the bank earlier; no run has tried it.
- `make clock-slew` finds eight tree pins over 60 ps at TT, all inside the
  partitions. At the top, the first tree pins of three banks
  (`clkbuf_0_clk/A` and `clkbuf_regs_0_/A` behind the bank's clock port)
  read 61.5 to 66.0 ps, against at most 53.0 ps for the bank's worst pin at
  its own level with its SDC's driver at the port. In the walk engine,
  `clkbuf_3_0_0_clk/A` and its copy read 65.0 and 64.0 ps. They hang on one
  BUFx24 that drives nine BUFx24 inputs, since the feed-net split that the
  top's tree has is not in the walk engine's flow (`runs/clock_slew_1.2.rst`).
  Sign-off's clock slew, which reads register and macro clock pins, passes
  at every level (at most 44.4 ps).

Seen in the builds and left for a later release:

- Inside the top, the bank's worst hold path at FF (a line-map SRAM output
  to `e4_line_map_frame[9]`) has 2.6 ps of margin in flat timing, against
  4.4 ps at the bank's own sign-off. The bank's hold margin in the flow is
  10 ps.
- The slot south of the request band between the lower banks holds no
  partition.
- The partitions come out of routing later against the top's registers
  than the tree stage set them (up to 8.5 ps in release 1.1 at SS). The
  cause was not traced.
- Known behaviours, specified: a burst of changes to more pages of one bank
  than its pending table holds fences that bank, and admission closes for
  every bank until the fence lifts, within 1,200 cycles once DRAM answers
  while the free-frame list has frames. With the list empty the fence waits
  for a frame (DR-27, case `fence_no_frames`). Merges stall when firmware
  keeps the free-frame list full and nothing splits.
