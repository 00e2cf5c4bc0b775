# dbf_stitcher: tile-boundary deblocking stitcher

The stitcher filters the HEVC deblocking edges on the boundaries between the regions that the four cores
of a 4K HEVC decoder decode. Each core deblocks its own interior and sends, on one of four 128-bit
streams, the unfiltered samples on its side of every shared boundary with a parameter record for each
four-sample segment. The stitcher pairs the two sides of each segment, filters the edge with the HEVC
Main 10 rules, and returns the filtered samples on one 256-bit write-back stream. It is one flat ASAP7
block on one clock at 1.0 GHz, with 17 SRAM macros.

![Placed layout](runs/layout.png)

The picture shows the placement of commit aba54d9: the north wall of twelve horizontal-lane macros, the
vertical group in the south-west, in line with the wall's west edge, the write-back register's band along
the south edge east of centre, ingress pins west and east, write-back pins south and event pins north.

## Targets and results

Measured on the frozen layout of commit aba54d9, in its whole sign-off run (runs/18-give-way.rst,
verdict SIGNOFF OPEN with only the pending items open), unless the row says otherwise. Paths that touch
the SRAM macros rest on their typical-only timing views, and the macros' power is the limits' figure, so
those slacks, the IR drop and the power are estimates.

| target | limit | measured |
| --- | --- | --- |
| Clock, slow corner (SS, 0.63 V, 100 C), `func` | 1.0 GHz, setup slack >= 0 | +4.7 ps |
| Hold, every mode and corner | >= 0 | +6.1 ps |
| Scan shift, `shift` | 100 MHz | timed in the same run, passes; a shift through all eight chains passes (`make own-checks`) |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files; the sdc check passes |
| Throughput (`LINES` = 4) | 500 segments per 1,000 cycles | 501 in the workload's steady window and 492 over the whole 3840x2160 picture (488 at release 1.0); 500 and 502 in the 2x2 vertical-only windows and 500 in both horizontal-only windows; **not met** in the four-column vertical-only window (461) |
| Uncontended latency | 15 cycles | 15 |
| Port budgets | ingress 400 ps, write-back 550/500 ps, events 500 ps | slack, sdc and constrained checks pass |
| Outline | 1.6:1, 56%, die at most 67,815 um2 | die 328.752 x 206.280 um (67,815 um2), core 1.6000:1, 56.62% after scan |
| Routing layers | signals M1 to M7 | signals on M2 to M7, grid on M1, M2, M5 to M9 |
| SLVT share | at most 32% | 14.09% of 121,136 cells |
| Static IR drop | 2% per rail | VDD 1.27%, VSS 1.50% |
| Power | | 129.1 mW (estimate) |
| Size | about 48,000 cells (ceiling 96,000) | 95,483 after synthesis, 121,136 after layout (see doc/plan.rst, Choice of `LINES`) |
| Hold buffers | | 4,102 from the route stage and 114 from the ECO stage |
| DRC, LVS | clean | pass (ASAP7 has no LVS deck; the GDS's metal is traced to the cell pins) |
| Late change as an ECO | same limits, outline and pins kept, at most 3% of cells moved | whole run on the new layout (clean clone of aba54d9): SIGNOFF OPEN, 24 passed, open only the pending items; pins, pin order and outline unchanged, 0 cells moved, 92 added, 45 removed; setup +4.6 ps, hold +6.1 ps |

## Status

**The RTL of commit aba54d9 mends the defects at the ports found after release 1.0 but one, and both builds of
its new layout are signed off except for the pending items; the own clock-skew check fails on both.** The
configuration table holds a third picture until the current one is done, takes a returning owner's copy after
any number of pictures, filters pictures 4,096 samples wide, and drops a waiting picture when an owner offers
a copy later than the latest picture taken; events leave through one queue, at most 129 cycles out of the
order made, and none is lost, each port's own events in the order made; each stray event names its own side's
picture; a port assembles its next side while a complete one waits; the engine serves sides that waited first,
so that the whole 4K picture is back above its release 1.0 figure; and a first side well ahead of its partner
gives way at its write register only to a side that can go on at once, so the bench's split-band picture, on
which every port stopped for good at b1feafa, is filtered (runs/12-port-mends.rst, runs/14-event-order.rst,
runs/15-grant-order.rst, runs/16-stray-order.rst, runs/18-give-way.rst). The four-column vertical-only window
(461 against 500) is not met, so the `whole_picture+vertical_windows` run fails (first open item below).

One `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on a clean clone of aba54d9 with an empty build
folder, started at 00:29 UTC on 2026-12-26, built both builds and ran the frozen build's whole sign-off from
00:56 to 02:55 UTC: SIGNOFF OPEN, 23 checks passed, open only bench, coverage, mutants and gatesim, the
pending items. The late build's whole run followed in the same command, from 02:55 to 05:02 UTC: SIGNOFF OPEN,
24 checks passed, open only the same pending items, no cell moved. The pin-order checks and the engine's unit
test on the late change passed, and both hand-offs read back PASS, but the own checks failed on both builds in
one item, the register clock skew (76.7 ps at the slow corner against the check's 60 ps; see the open items
below), so the command ended with exit status 2 at 05:08 UTC.
The clone stood outside the project folder, so both runs marked the lock check not applicable; `signoff run
--only lock` of both configurations, from a clone of aba54d9 beside the specification's limits, passed.
Later commits change documents and records only. Commits c26b0d4 to da10f56 changed the tracker and the
crossing control for the four-column window; their layout missed setup by 49.3 ps, and f70de2e reverts them
(runs/17-left-crossing.rst). This is not a release.

Release 1.0 (commit 0c06a18, runs/11-release-1.0.rst) remains the last release. One `make signoff` on a
clean checkout of that commit gave SIGNOFF PASS for both of its builds, and its frozen build also passed
the release bars. Its RTL has the defects of runs/12-port-mends.rst and runs/14-event-order.rst.

Closed: the specification, plan and review table; the Murphi models; the reference model; the full RTL
with all 17 macros; the bench with 12 runs in CI (its coverage and mutants are open while the
`whole_picture+vertical_windows` run fails); the constraints of both modes; the flow through routing,
ECO, GDS and views; the own checks; CI; the late change as patches, an ECO stage, its own sign-off
configuration and the engine's unit test on the patched copy (`make late-unit`); the tiling enumeration
behind the two surviving control-set mutants (`make tilings`); the pin order (doc/pin_order.rst, checked
against each build); the hand-off gathering and its read-back check (`make handoff`). `LINES` reaches the
engine, which refuses every value but 4 at elaboration.

Open:

- Throughput in vertical-only work: the four-column window of the `whole_picture+vertical_windows` run
  gives 461 segments each 1,000 cycles against 500 (the two 2x2 windows give 500 and 502, and the whole
  picture passes with 492). Its middle ports also carry the outer spans' second sides, a port takes its
  next side two cycles after the last at best, and a region's crossing passes hold fixed slots after its
  lower pass, so those ports wait behind runs of the slots and lose about 9% of their beats
  (runs/15-grant-order.rst). A model of the window's schedule (`scripts/vertical_schedule.py --table`)
  finds no full schedule while a region's left crossing pass keeps its slot, also with a one-cycle port
  turnaround. `staged/left_crossing.patch` (applies to 409cff6, and to aba54d9 with line offsets) lets the
  left pass give its slot once: the window rises to 499 and window a falls to 499 (three cycles lost at each
  window's start), but its layout missed setup by 49.3 ps after the ECO stage, with 29,877 tracks of routing
  overflow, so it is not taken (runs/17-left-crossing.rst). On aba54d9 it gives the same figures, and it and
  a form that makes the left slot's pick at the end of the grant each add more than 200 ps to the synthesis
  estimate of the worst path; neither was laid out (runs/18-give-way.rst). The trials of
  `staged/throughput_favour.patch` (22 credits and a favoured port, which applies to e6be16b) are not taken,
  since the credits' 1,950 flops do not fit the frozen outline.
- Coverage, mutants and gatesim stay open while that run fails (signoff/pending). On the other eleven runs
  alone (RTL of aba54d9, with `split_band`), coverage is 99.10% of lines and 99.01% of branches, and the
  mutants are caught 30 of 30 and 18 of 20.
- Register clock skew (own check, `make check-clock`): 76.7 ps at the slow corner against its limit of 60 ps
  on both builds (49.2 ps at b1feafa); 55.0 ps at the fast corner. The late tail is the crossing control's
  slot and tile buffers (55 registers above 380 ps, the latest 396.6 ps, against a mean of
  343.6 ps). The limit keeps the macros' 50 ps input hold inside their lead; here the earliest register
  (319.8 ps) still follows the latest macro (231.9 ps) by 87.9 ps, and the sign-off run's clock and hold
  checks pass. The tree was not changed for it.
- Setup slack is +4.7 ps at the slow corner (+4.7 ps also at b1feafa, +35.6 ps on the layout of ed23d5f).
  The worst path runs from the tracker's plan register to port 1's ingress queue; on the extracted wires
  the worst were at vertical bank 2's address pins (-7.4 ps), which the ECO stage resized to +3.3 ps
  (runs/18-give-way.rst).
- Hold buffers: 4,102 from the route stage and 114 from the ECO stage, against an aim of 2,000 (4,309 at
  b1feafa, 3,611 on the layout of ed23d5f). In release 1.0, about 3,000 of its 3,755 were on functional
  paths between gated clock branches and input ports. A register tree built to a 15 ps skew goal gave more
  hold buffers (4,238 against 3,608 at the route stage, runs/11-release-1.0.rst), so the default tree was
  kept, with at most 100 um between clock cells.
- Global routing overflow: 24,876 tracks on 19,688 gcell edges before repair (9,368 at b1feafa, 8,360 in
  release 1.0), every edge with free tracks; the router puts the most crowded gcells near (93.5, 49.0) um.
  It was not removed; detailed routing leaves no violation, after one round of rerouting where needed.
- The vertical group's strip write register (`u_strip_store.g_held[4]`) spreads over x 12 to 245 um
  instead of standing beside the group; holding it in the gap made congestion worse in an old floorplan,
  and it was not tried in this one.
- The design holds 95,483 cells after synthesis at `LINES` = 4 (91,466 in release 1.0), about twice the
  estimate of 48,000, with 25,262 registers, most of them in the region half-buffers and the write-back
  queue. Only `LINES` = 4 is implemented. From the unit counts of release 1.0, `LINES` = 2 would give
  about 86,700 cells at half the throughput target and `LINES` = 8 about 101,000, over the ceiling, so
  `LINES` stays at 4 (doc/plan.rst).
- The bench's `refused` run expects a one-region picture to be done within 32 cycles of the cycle in which
  its order model lets it in, and that model lets it in at once after a refused picture, while the block
  holds it until the current picture is done. The run passes with the traffic of this RTL, but a variant
  of the grant order that was not kept failed it (36 cycles), so the expectation depends on timing. The
  bench was not changed for it.
- Layouts in which a crossing point has a horizontal span on one side only (one region of the full
  height beside stacked regions) are refused with code 3.
- After a format error the core must send the broken packet again before the next packet of that
  picture. A picture that lacks an owner's configuration packet or one of its sides is never done, and
  it holds every later picture until a reset (doc/interface.rst).
- The tiling enumeration needs Verilator's `-fno-life`, without which this Verilator (5.046) gave wrong
  counts in its testbench: a counter updated in a loop that waits on the clock read its value from before
  the loop. The main bench was built with that Verilator both with and without `-fno-life` (`--binary
  --timing -O3`) and its twelve tests run at seed 1: each test printed the same lines and `BENCH PASS`
  both ways (only the simulator's time and memory lines differ). Other seeds and the sign-off command's
  own Verilator build of the bench were not compared.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the team's synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with Verilator,
Yosys, OpenROAD and KLayout. Run every command from the repository root.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs (`.ci/run`): lint, unit benches, the bench with coverage and mutants through `signoff`, the self-tests of the own checks, the flow through the scan stitch with its checks and equivalence proofs, and `signoff run --early` on the stitched placement |
| `make lint` | Verilator lint and a check for combinational loops |
| `make unit` | unit benches of the reference model, the filter engine and the write-back path |
| `make bench` | the top-level bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `scan`, `place_global`, `stitch`, `place`, `cts`, `route`, `finish`, `eco` | layout stages; each saves a database and a DEF in `build/flow/` and runs again only when the content of its inputs changes |
| `make views`, `make image` | hand-off Liberty (slow and fast, each from a session of its own and without an input driving cell), LEF abstract with its pins open to the chip's router, and each mode's constraints as written on the final layout; the layout picture |
| `make late`, `late-views`, `late-image`, `late-prove` | the late change on the frozen layout (doc/late_change.rst), its views and picture, and its equivalence proofs, in `build/late/` |
| `make late-bench` | the bench on the late change's patched copy, through `signoff` (in CI) |
| `make unit-cells` | cell counts of the engine and its lanes, each synthesized alone |
| `make signoff` | every result from a clean checkout: the frozen layout and the late change, each with its whole sign-off run, the own checks, the pin-order checks and `make handoff-gather` |
| `make handoff` | makes the views of both builds, gathers them into `build/handoff/` with a manifest, and reads them back against the layout (`make handoff-gather`: the gathering and read-back alone) |
| `make late-unit`, `make tilings` | the engine's unit test on the late change; the tiling enumeration against the control-set survivors |
| `make own-checks` | the checks that the sign-off command does not make: SLVT share, utilization, clock tree, pin sides, four-state reset, scan shift |
| `make model` | the Murphi models of the tracker's ordering protocol (outside CI; needs `rumur`) |

`build/` holds every generated file and is not committed. The hand-off files of the final layout are
`build/flow/final.gds`, `final.def`, `final.v`, `final.spef`, the views `build/flow/dbf_stitcher_slow.lib`,
`dbf_stitcher_fast.lib` and `dbf_stitcher.lef`, the written constraints `dbf_stitcher_func.sdc` and
`dbf_stitcher_shift.sdc`, and the pin order in [doc/pin_order.rst](doc/pin_order.rst); `make handoff`
gathers them with a manifest into `build/handoff/`. The late change's files have the same names in `build/late/`.

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen at the ports.
- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking, sizes and margins.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/late_change.rst](doc/late_change.rst): the late change and how it is built as an ECO.
- [doc/release_notes.rst](doc/release_notes.rst): release notes, with the restrictions and open items.
- [runs/README.rst](runs/README.rst): the run table and the records of the runs that decided something.
- [model/murphi/README.rst](model/murphi/README.rst): the protocol models and what they found.

The block is flat: `dbf_stitcher` is its only level, so there is no flat timing across a hierarchy to
check.
