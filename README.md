# dbf_stitcher: tile-boundary deblocking stitcher

The stitcher filters the HEVC deblocking edges on the boundaries between the regions that the four cores
of a 4K HEVC decoder decode. Each core deblocks its own interior and sends, on one of four 128-bit
streams, the unfiltered samples on its side of every shared boundary with a parameter record for each
four-sample segment. The stitcher pairs the two sides of each segment, filters the edge with the HEVC
Main 10 rules, and returns the filtered samples on one 256-bit write-back stream. It is one flat ASAP7
block on one clock at 1.0 GHz, with 17 SRAM macros.

![Placed layout](runs/layout.png)

The picture shows the final placement: the north wall of twelve horizontal-lane macros, the vertical
group south-west of centre, ingress pins west and east, write-back pins south and event pins north.

## Targets and results

Measured on the layout that the flow builds from the frozen RTL (commit 110cf07) with the flow of commit
c0bc267, in the whole sign-off run of runs/06-picture-order.rst (configuration of commit 41467cd), unless
the row says otherwise. Paths that touch the SRAM macros rest on their typical-only timing views, and the
macros' power is the limits' figure, so those slacks and the IR drop are estimates.

| target | limit | measured |
| --- | --- | --- |
| Clock, slow corner (SS, 0.63 V, 100 C), `func` | 1.0 GHz, setup slack >= 0 | +21.2 ps (`func`, SS); the shift mode has +958.7 ps |
| Hold, every mode and corner | >= 0 | +5.0 ps (FF, both modes) |
| Scan shift, `shift` | 100 MHz | timed in the same run, passes; a shift through all eight chains passes (`make own-checks`) |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files; the sdc check passes in the early run of CI |
| Throughput (`LINES` = 4) | 500 segments per 1,000 cycles | 500 in the steady window, 488 over the whole 3840x2160 picture |
| Uncontended latency | 15 cycles | 15 (20 counted from each segment's own second side) |
| Port budgets | ingress 400 ps, write-back 550/500 ps, events 500 ps | slack passes; the sdc and constrained checks pass in the early run of CI |
| Outline | 1.6:1, 56% | core 326.592 x 204.120 um (1.6000:1), frozen; 55.8% after scan, 56.3% with taps |
| Routing layers | signals M1 to M7 | signals on M2 to M7, grid on M1, M2, M5 to M9 |
| SLVT share | at most 32% | 11.5% of 123,908 cells |
| Static IR drop | 2% per rail | VDD 1.42%, VSS 1.81% |
| Size | about 48,000 cells (ceiling 96,000) | 91,466 after synthesis, 123,908 after layout (see doc/plan.rst, Choice of `LINES`) |
| DRC, LVS | clean | pass: the kit deck on 139 of 693 windows finds nothing beyond the rules that stock blocks break; LVS traces the metal to the cell pins (ASAP7 has no LVS deck) |
| Late change as an ECO | same limits, outline and pins kept, at most 3% of cells moved | whole sign-off run (runs/07-late-change.rst): 0 cells moved, 98 added, 47 removed, 167 nets rerouted; setup +21.1 ps, hold +5.0 ps; equivalent to the changed RTL; failed only its misnamed goal, now corrected (not signed off) |

## Status

Signed off: **SIGNOFF PASS** for `dbf_stitcher`, in one whole run of the sign-off command on the layout
of the frozen RTL (commit 110cf07) with the flow of commit c0bc267 and the configuration of commit 41467cd
(runs/06-picture-order.rst, figures in runs/signoff.csv). All 28 checks that apply passed, and the pending
list is empty. The own checks (`make own-checks`) pass on the same layout: SLVT share, utilization, clock
tree, pin sides, the four-state reset check and a shift through all eight chains.

Closed: the specification, plan and review table; the Murphi models; the reference model; the full RTL
with all 17 macros; the bench with 12 runs, coverage and mutants in CI; the constraints of both modes; the
flow through routing, ECO, GDS and views; the own checks; CI; the late change as patches, an ECO stage and
its own sign-off configuration.

The late change is **not signed off**. Its whole sign-off run (runs/07-late-change.rst) passed every
check that judges the design, equivalence with the changed RTL, the frozen outline and pins, slack
(+21.1 ps, +5.0 ps), IR, DRC and LVS among them, with 0 cells moved. It failed only `goals`, because the
configuration's goal on moved cells named the wrong figure. The goal is corrected and passes in a partial
run; a whole run with the corrected configuration is the next step.

Open:

- The design holds 91,466 cells after synthesis at `LINES` = 4, about twice the estimate of 48,000, with
  24,576 flops, most of them in the region half-buffers and the write-back queue. Only `LINES` = 4 is
  implemented. From unit counts, `LINES` = 2 would give about 86,700 cells at half the throughput target
  and `LINES` = 8 about 101,000, over the ceiling, so `LINES` stays at 4 (doc/plan.rst).
- Layouts in which a crossing point has a horizontal span on one side only (one region of the full
  height beside stacked regions) are refused with code 3.
- Two mutants of the configuration table survive; neither can change an output that the specification
  defines (runs/06-picture-order.rst). The check passes with 18 of 20 in the control set.
- A picture whose only owner loses its configuration packet to a format error holds every later
  picture until a reset (doc/interface.rst).
- Global routing reports about 6,200 tracks over its adjusted capacity, all with free tracks; detailed
  routing leaves no violation.
- The late build needs a whole sign-off run with the corrected goal.
- The engine's unit test keeps the frozen bypass rule and is not run on the late change.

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
| `make views`, `make image` | hand-off Liberty (slow and fast) and LEF of the final layout, and the layout picture |
| `make late`, `late-views`, `late-image`, `late-prove` | the late change on the frozen layout (doc/late_change.rst), its views and picture, and its equivalence proofs, in `build/late/` |
| `make late-bench` | the bench on the late change's patched copy, through `signoff` (in CI) |
| `make unit-cells` | cell counts of the engine and its lanes, each synthesized alone |
| `make signoff` | every result from a clean checkout: the frozen layout and the late change, each with its whole sign-off run and the own checks |
| `make own-checks` | the checks that the sign-off command does not make: SLVT share, utilization, clock tree, pin sides, four-state reset, scan shift |
| `make model` | the Murphi models of the tracker's ordering protocol (outside CI; needs `rumur`) |

`build/` holds every generated file and is not committed. The hand-off files of the final layout are
`build/flow/final.gds`, `final.def`, `final.v`, `final.spef`, the views `build/flow/dbf_stitcher_slow.lib`,
`dbf_stitcher_fast.lib` and `dbf_stitcher.lef`, the constraints in `constraints/` and the pin order in
`build/flow/reports/pins.tsv`. The late change's files have the same names in `build/late/`.

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen at the ports.
- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking, sizes and margins.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/late_change.rst](doc/late_change.rst): the late change and how it is built as an ECO.
- [runs/README.rst](runs/README.rst): the run table and the records of the runs that decided something.
- [model/murphi/README.rst](model/murphi/README.rst): the protocol models and what they found.

The block is flat: `dbf_stitcher` is its only level, so there is no flat timing across a hierarchy to
check.
