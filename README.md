# Hamamelis-CDR

Hamamelis-CDR is a four-channel clock-recovering compare block for a
serial-device tester's pin-channel ASIC, in IHP SG13G2. Each channel takes one
32-bit comparator word per 175 MHz word-clock cycle at four samples per unit
interval, recovers the data at up to 1.4 Gb/s with a second-order digital loop
that tracks 5,000 ppm down-spread SSC, aligns it to the expected pattern and
compares 16 bits per 87.5 MHz loop-clock cycle. The top `cdr_top` holds four
copies of the hardened channel partition `cdr_chan`, the AHB-Lite registers,
the pattern-feed distributor, the clock hub and leaves, and a fail log, with 14
SRAM macros in all.

![Routed top level, 4,610.64 x 1,470.32 um: four partitions along the south edge, the top's logic and the two fail log SRAMs in the north strip](doc/figures/cdr_top_routed.png)

## Status

Both levels are signed off: the installed sign-off command gives `SIGNOFF PASS`
for the partition `cdr_chan` (run chan-signoff-10) and for the top `cdr_top`
(run top-signoff-9), on the layouts that the flow builds from commit
e6139d0. Release 1.0 is that commit (tag `v1.0`); its `make signoff` from a clean
checkout passed all 13 steps and is recorded in `runs/release_2.rst`, with the
hand-off views' checks and the reports delivered with them (`runs/reports/`). The RTL is frozen at commit
e9fb3d8. `runs/` holds the table of runs and a record of each run that decided
something.

| Target (specification) | Limit | Partition `cdr_chan` | Top `cdr_top` |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | PASS | PASS |
| Setup slack, slow corner, 5% OCV, every mode | >= 0 | +0.954 ns | +0.613 ns |
| Hold slack, every corner | >= 0 | +0.109 ns | +0.090 ns |
| Clock insertion delay, wclk pin to any sink (flat, slow) | 5.1 ns | 1.00 ns (own tree) | 4.44 ns |
| Skew within each clock (flat, slow corner) | 0.6 ns | 0.10 ns (sign-off's own) | 0.46, 0.46, 0.38 ns (wclk, lclk, hclk) |
| Skew between clocks at the crossing endpoints (flat) | 0.6 ns | | 0.46 ns slow, 0.21 ns fast |
| Static IR drop per level (throughput workload) | 1.5% | 0.068% | 0.20% |
| Static IR drop in all, each rail | 3% | | 0.26% |
| DRC, LVS (kit decks, no extra rules) | clean | clean | clean |
| Antennas | none | none | none |
| Slew, capacitance, fanout | Liberty and SDC | clean | clean |
| Throughput (testbench workload) | 16 bits a cycle | 16.0 | 16.0 |
| Line and branch coverage | 90% | 98.9%, 97.2% | 99.1%, 98.0% |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 90.0% | 90.0%, 95.0% |
| Outline | square at 52% start utilization, side at most 1,110 um | 1,110 um, 51.9% at the start of placement | 4,610.64 x 1,470.32 um, 30 um channels |
| Cells at first synthesis | about 16,000 and 13,000 | 16,034 | 19,023 (corrected plan, see the specification) |
| Placed cells, all levels | about 77,000 | 20,163 each | 75,882 in all |
| Loop latency (RTL) | 6 lclk cycles, and 1 from votes to phase | 2.5 and 1 | |
| Scan shift, all chains (stitched netlists) | pass | pass, 4 chains | pass, 20 chains |

The partition's figures come from chan-signoff-10 and the top's from
top-signoff-9, both on the layout of commit 9feecaf, and the flat timing from
flat-timing-3 on both. The release run reproduced them (`runs/release_2.rst`).

What is open or not covered (each also in the integration notes and the test
plan):

- `signoff/pending` is empty: no check of sign-off or of the project is open.
- The forwarded clocks `lclk_out` and `hclk_out` reach their pins 0.27 and
  0.23 ns after the mean arrival of their registers at the slow corner, where
  the specification matches them. The port buffer after each clock driver is
  left out of the clock balance. Sign-off's port budgets count from the pins,
  so its timing includes the offset.
- The mode `capture` (the capture cycle of a scan test, `test_mode` high and
  `scan_en` low) was added after release 1.0. Sign-off's timing checks passed
  in it on the release layouts, but no whole sign-off run has included it yet. The scan
  shift simulation runs without delays and captures one pattern.
- Sign-off's DRC left out the kit's extra rules at both levels, and no run was
  made with sign-off's release bars.
- The 6-cycle loop latency limit has not been seen to fail: the check's bad
  copy adds one stage, which breaks only the one-cycle phase update.
- Mutant survivors are listed by sign-off's mutant check (the sampler's tail,
  care-window bits, the feed throttle constant, the capture read enable); the
  test plan lists the coverage gaps.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench (Verilator) and the clock-gate cell model for the project's own simulations |
| `model/` | Bit-accurate Python model of loop, aligner and compare |
| `doc/` | Specification (`plan.rst`), interface, loop and alignment sections, top design note, review table, test plan, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage and level, the RC corners shared by both, the scan scripts and the hand-off views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/` | The project's own checks: floorplan, flat timing, hand-off read-back, cell and unit counts, pin map, CI and sign-off drivers |
| `tests/` | Unit harnesses against the model, loop latency, four-state reset simulation, scan shift simulation; `tests/cases/` holds the project's own test inputs |
| `runs/` | Run table (`runs.csv`) and a record of each run that decided something |

## Tools

The installed `signoff` command (1.6d) is the project's sign-off and is
required. The synthesis, layout, four-state simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
The flow also uses OpenROAD and OpenSTA (pictures, flat timing, hand-off
checks), Yosys and Verilator (testbench, scan shift simulation, loop latency),
KLayout (GDS merge, hand-off checks), `patch` and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Building and testing

All results go to `build/`. When working, make it a link to a folder outside
the checkout (`ln -s /var/cache/hamamelis/build build`); CI builds in place.
Every stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command. Lock, design, bench, coverage and mutant sign-off at both levels; the four-state reset simulation; the loop latency check and its two bad copies; the counter saturation check and its bad copy; the partition flow through placement, its floorplan check and the same check on spoiled copies; early sign-off of the placed partition; equivalence of the placed partition with its RTL; early sign-off and floorplan check of the top on views of the placed partition. Ends with `N passed, N failed`. |
| `make signoff` | Both levels from the committed files to GDS, ECO included, the sign-off command on each at its release bars, the floorplan checks, the abstract's antenna check, the scan shift simulation through all chains, the flat timing across the hierarchy with its planted-delay check, the four-state reset simulation, the loop latency check and the counter saturation check. About 110 minutes; the layout runs at a pinned 8 threads (`FLOW_THREADS`), sign-off at `SIGNOFF_JOBS`. Sign-off compares its figures with `runs/signoff.csv`, which a run with `--record` of its own writes. Ends with `N passed, N failed`. |
| `make handoff`, `make handoff-check`, `make handoff-check-bad`, `make handoff-reports` | The hand-off views of both levels from the results of `make signoff`, their read-back check, the same check on spoiled copies, and the reports delivered with them (below) |
| `make gds-chan`, `make gds-top` | One level to GDS (the top uses the partition's routed views) |
| `make flat-timing`, `make flat-timing-planted` | Flat timing of both levels from their sign-off runs' netlists and parasitics: insertion delay, skew within each clock and between clocks, and the forwarded clocks at their pins, at the slow, typical and fast corners, and the inter-clock skew report (`build/flat_timing/skew_report_*.rst`); the planted-delay check of the skew measurement |
| `make scan-chan`, `make scan-top` | Scan shift simulation of the partition's 4 chains and of the top's 20 chains, with `-bad` targets on spoiled copies |
| `make loop-latency`, `make loop-latency-bad` | Loop latency on the RTL, and on two bad copies: one extra stage in the phase update (fails the one-cycle limit alone) and five registers ahead of the vote sum (fails the 6-cycle limit alone) |
| `make counter-saturation`, `make counter-saturation-bad` | The channel's compare counters driven to saturation on the RTL, and on a copy with one bit of the saturated value inverted |
| `make fourstate` | Four-state reset simulation |

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/cdr_top/`
and `build/handoff/cdr_chan/` (`make handoff-top` and `make handoff-chan` for
one level). They are taken from the routed databases and from the parasitics
of each level's own sign-off run, so `make signoff` must have run first. The
hand-off targets never run a layout stage or the sign-off command.

| View | Files (top) | What it is |
|---|---|---|
| GDS | `cdr_top.gds` | The top's final GDS, with the four partitions' and the SRAMs' own layout merged in |
| LEF | `cdr_top.lef` | Abstract of the routed top: outline, pins with their layers and antenna data, obstructions up to TopMetal1, nothing on TopMetal2 |
| Liberty | `cdr_top_slow.lib`, `_typ.lib`, `_fast.lib` | Timing model of the routed top, written in one session per corner on that corner's sign-off parasitics |
| Netlist | `cdr_top.v`, `cdr_top.pg.v` | Routed netlist without and with supply pins, fill cells left out |
| SPEF | `cdr_top_slow.spef`, `_typ.spef`, `_fast.spef` | The sign-off run's extraction: maximum RC at slow, nominal at typical, minimum RC at fast |
| SDC | `cdr_top_func.sdc`, `cdr_top_shift.sdc`, `cdr_top_capture.sdc` | Each mode's constraints with the specification's port budgets, resolved on the routed layout |

The partition's folder holds the same set. Its LEF and Liberty are the views
that the top was built and signed off on. The integration notes say how each
view is meant to be used.

`make handoff-reports` gathers the reports delivered with the views in
`build/handoff/reports/`: the inter-clock skew at the crossing endpoints and the
clock insertion delay at the slow and fast corners, from `make flat-timing`, and
the static IR drop of each level and in all against 3% a rail
(`scripts/ir_report.py`). Each names the commit it was written from. The
release record (`runs/release_2.rst`) holds excerpts of all three.

`make handoff-check` reads every view back. OpenSTA reads each Liberty,
netlist, SPEF and SDC, and fails on any warning, on a port without its
Liberty pin, on a loaded net without parasitics and on a missing port budget.
OpenROAD reads each LEF with the technology LEF and links the netlist with
supply pins on the LEF views. KLayout reads each GDS and looks for the top
cell, the partitions `u_chan0` to `u_chan3`, the 14 SRAMs and any shape on
TopMetal2. The check also times the routed top from its hand-off netlist,
SPEF and SDC, and holds the slow Liberty's setup, hold and output figures at
every port to it within 50 ps. `make handoff-check-bad` runs the same checks
on spoiled copies, one kind of view at a time, and passes only if each
spoiled view fails. The reports are written to `build/handoff/check/` and
`build/handoff/check_spoiled/`.
