# dbf_stitcher: tile-boundary deblocking stitcher

The stitcher filters the HEVC deblocking edges on the boundaries between the regions that the four cores
of a 4K HEVC decoder decode. Each core deblocks its own interior and sends, on one of four 128-bit
streams, the unfiltered samples on its side of every shared boundary with a parameter record for each
four-sample segment. The stitcher pairs the two sides of each segment, filters the edge with the HEVC
Main 10 rules, and returns the filtered samples on one 256-bit write-back stream. It is one flat ASAP7
block on one clock at 1.0 GHz, with 17 SRAM macros.

![Placed layout](runs/layout.png)

The picture shows the placement of commit ed23d5f: the north wall of twelve horizontal-lane macros, the
vertical group in the south-west, in line with the wall's west edge, the write-back register's band along
the south edge east of centre, ingress pins west and east, write-back pins south and event pins north.

## Targets and results

Measured on the frozen layout of commit ed23d5f, in its whole sign-off run (runs/14-event-order.rst,
verdict SIGNOFF OPEN with only the pending items open), unless the row says otherwise. Paths that touch
the SRAM macros rest on their typical-only timing views, and the macros' power is the limits' figure, so
those slacks, the IR drop and the power are estimates.

| target | limit | measured |
| --- | --- | --- |
| Clock, slow corner (SS, 0.63 V, 100 C), `func` | 1.0 GHz, setup slack >= 0 | +35.6 ps |
| Hold, every mode and corner | >= 0 | +6.1 ps |
| Scan shift, `shift` | 100 MHz | timed in the same run, passes; a shift through all eight chains passes (`make own-checks`) |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files; the sdc check passes |
| Throughput (`LINES` = 4) | 500 segments per 1,000 cycles | 504 in the workload's steady window; **not met** over the whole 3840x2160 picture (482, against 488 at release 1.0) and in the vertical-only windows (466, 448 and 418) |
| Uncontended latency | 15 cycles | 15 |
| Port budgets | ingress 400 ps, write-back 550/500 ps, events 500 ps | slack, sdc and constrained checks pass |
| Outline | 1.6:1, 56%, die at most 67,815 um2 | die 328.752 x 206.280 um (67,815 um2), core 1.6000:1, 56.5% after scan |
| Routing layers | signals M1 to M7 | signals on M2 to M7, grid on M1, M2, M5 to M9 |
| SLVT share | at most 32% | 20.00% of 117,811 cells |
| Static IR drop | 2% per rail | VDD 1.36%, VSS 1.48% |
| Power | | 129.0 mW (estimate) |
| Size | about 48,000 cells (ceiling 96,000) | 94,862 after synthesis, 117,811 after layout (see doc/plan.rst, Choice of `LINES`) |
| Hold buffers | | 3,611, all from the route stage |
| DRC, LVS | clean | pass (ASAP7 has no LVS deck; the GDS's metal is traced to the cell pins) |
| Late change as an ECO | same limits, outline and pins kept, at most 3% of cells moved | whole run on the new layout (clean clone of ed23d5f): SIGNOFF OPEN, 25 passed, open only the pending items; pins, pin order and outline unchanged, 0 cells moved, 94 added, 46 removed; setup +35.7 ps, hold +6.1 ps |

## Status

**The RTL of commit ed23d5f mends seven defects at the ports found after release 1.0, and both builds of its
new layout are signed off except for the pending items.** The configuration table holds a third picture until the
current one is done, takes a returning owner's copy after any number of pictures, filters pictures 4,096
samples wide, and drops a waiting picture when an owner offers a copy later than the latest picture
taken; events leave through one queue and none is lost; each stray event names its own side's picture;
and a port assembles its next side while a complete one waits (runs/12-port-mends.rst,
runs/14-event-order.rst). Commit b8e7b22 sends a port's stray event after the format events made before
it, so that events leave at most 129 cycles out of the order made (doc/interface.rst, Events); at ed23d5f a
stray event could wait behind any number of later format events of its port. The layout of b8e7b22 is not
yet made, so the figures below are those of ed23d5f. Two throughput figures are not met, so the `whole_picture+vertical_windows` run
fails (first open item below).

One `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on a clean clone of ed23d5f with an empty build
folder built both builds and ran the frozen build's whole sign-off from 06:16 to 07:52 UTC on
2026-12-25: SIGNOFF OPEN, 24 checks passed, open only bench, coverage, mutants and gatesim, the pending
items. The late build's whole run followed in the same command, from 07:52 to 09:33 UTC: SIGNOFF OPEN, 25
checks passed, open only the same pending items, no cell moved. The own checks, the pin-order checks and
the engine's unit test on the late change passed on both builds, and both hand-offs read back PASS; the
command ended with exit status 0 at 09:42 UTC.
Another clean clone, with the scan reorder's file fix of the next commit, rebuilt the frozen layout to the
same final DEF, GDS, netlist and SPEF, byte for byte (runs/14-event-order.rst). This is not a release.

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

- Throughput in vertical-only work: 466, 448 and 418 segments each 1,000 cycles in the three windows
  of the `whole_picture+vertical_windows` run, against 500. A port takes its next side two cycles after
  the last at best, and a region's crossing passes hold fixed slots after its lower pass (only the right
  one may yield for a cycle), so no schedule fills every engine slot; write-back credits also run short.
  Trials with 22 credits and a favoured port reached 497, 498 and 441 (`staged/throughput_favour.patch`,
  which applies to e6be16b, runs/14-event-order.rst); they are not taken, since no window reaches 500
  and the credits' 1,950 flops do not fit the frozen outline at its utilization. A one-cycle port
  turnaround and crossing passes without fixed slots were not tried.
- The whole 3840x2160 picture takes 3,113 cycles from its first side to its last segment, 482 segments
  each 1,000 cycles, against 488 at release 1.0: since the assembler change of fa14531, the port that
  sends only second sides loses engine rounds to the others. The steady window (504) meets the target.
  The favoured port alone gave 3,043 cycles (493) on this RTL, with vertical windows of 463, 463 and 400,
  and the `refused` run then failed on the timing-dependent expectation listed below.
- Coverage, mutants and gatesim stay open while that run fails (signoff/pending). On the other eleven runs
  alone, coverage is 99.09% of lines and 98.99% of branches, and the mutants are caught 30 of 30 and 18
  of 20.
- Hold buffers: 3,611 against an aim of 2,000, all from the route stage. In release 1.0, about
  3,000 of its 3,755 were on functional paths between gated clock branches and input ports. A register
  tree built to a 15 ps skew goal gave more hold buffers (4,238 against 3,608 at the route stage,
  runs/11-release-1.0.rst), so the default tree was kept, with at most 100 um between clock cells.
- Global routing overflow: 20,417 tracks on 10,037 gcell edges before repair (14,985 on the layout of
  3cae081, 8,360 in release 1.0), all but 44 horizontal and with free tracks, most in the gap over the
  vertical group's channel under the wall. It was not removed; detailed routing leaves no violation, after
  one round of rerouting where needed.
- The vertical group's strip write register (`u_strip_store.g_held[4]`) spreads over x 16 to 241 um
  instead of standing beside the group; holding it in the gap made congestion worse in the old floorplan,
  and it was not tried in the new one.
- The design holds 94,862 cells after synthesis at `LINES` = 4 (91,466 in release 1.0), about twice the
  estimate of 48,000, with 25,238 registers, most of them in the region half-buffers and the write-back
  queue. Only `LINES` = 4 is implemented. From the unit counts of release 1.0, `LINES` = 2 would give
  about 86,700 cells at half the throughput target and `LINES` = 8 about 101,000, over the ceiling, so
  `LINES` stays at 4 (doc/plan.rst).
- The bench's `refused` run expects code 3 for a late copy of a refused picture. When a later picture is
  refused before that copy arrives, the Stitcher interface gives code 4, so the run passes only while the
  traffic keeps that order. The favoured-port trial above moved the traffic so that a late copy of
  picture 1 came after picture 2's refusal, and the block's code 4 failed the run.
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
