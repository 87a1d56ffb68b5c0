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

![Routed top level of release 1.5, 4,610.64 x 1,630.32 um: four partitions along the south edge, the top's logic, its spare cell groups and the two fail log SRAMs in the north strip](doc/figures/cdr_top_routed.png)

## Status

Release 1.6 is a metal-only change of release 1.5's routed top. Software
written for release 1.3 writes 0x01 or 0x03 to `LOG_CTRL`, which on releases
1.4 and 1.5 deselects every channel of the fail log. On release 1.6 a write
with bits 7:4 all zero keeps the channel select, and a write with any select
bit set loads it as before, at the same edge (interface note, Channel select).
The change uses three spare gates of the AHB fence (`spare_ahb0_nor4_0`,
`spare_ahb0_nor2_1`, `spare_ahb0_or2_0`) and new wires on Metal1 to Metal3
alone. No cell was added, removed, moved or resized, Via3 and every layer
above it are release 1.5's shape for shape, and the partition, the pins and
the outline are untouched. `rtl/` and `tb/` stay release 1.5's, the RTL and
testbench changes stand as patches in `eco/`, and `flow/cdr_top_eco` makes
the change on the routed database (specification, Release 1.6).

Release 1.6 is commit 0914d03; the commits after it change only documents
and records. Its `make signoff` from a clean checkout
(release-9) rebuilt release 1.5's partition and top, applied the change, and
gave `SIGNOFF PASS` at the release bars in `func`, `shift` and `capture` for
the partition, release 1.5's top and the changed top, with equivalence proved
against the synthesis of the patched RTL and every check of the project
passing (`runs/release_9.rst`). The change's own runs are in
`runs/cdr_top_metal_eco_1.rst`. Release 1.5 stays buildable from its own
commit, d0bd669, and `make` in this checkout still builds release 1.5's
layouts before the change is applied.

![Release 1.6's change round the AHB fence's spare group ahb0, 200 x 85 um at 0.1 um a pixel: the three used spares and every new wire in magenta, the AHB fence in brown](doc/figures/cdr_top_eco_region.png)

Release 1.5 was a respin of both levels. Release 1.4's channel select, made
as a functional ECO on release 1.3's routed top, became ordinary RTL, and
both levels got spare cells for a later metal-only change: 396 in 36 groups
over the partition and 517 in 33 groups at the top, placed by query after
global placement on a grid derived from how far such a change may reach at
each level's clocks (specification, Spare cells).

![The north strip of release 1.5 after placement, west half above east half: the spare cell groups in magenta, the record queues in orange, green, purple and blue, the feed and AHB fences in brown, the fail log macros in slate](doc/figures/cdr_top_strip_placed.png)

| Release | Commit | What it brought |
|---|---|---|
| 1.0 | e6139d0 | Both levels signed off in `func` and `shift` on the 52% partition outline |
| 1.1 | 604c3e1 | The capture mode; repair in all three modes and an ECO that changes only what extraction shows; a top that routes globally without overflow; the forwarded clocks balanced at their pins; tests for the surviving mutants; sign-off at the release bars |
| 1.2 | e6742bf | Each record queue whole and fenced over its partition; the strip's height derived from its wire demand; abstracts whose pins a router reaches without a fault; via stacks thinned under the strip's straps; the test control trees held |
| 1.3 | d15f326 | Record queue entries behind clock gates (11,306 cells at the top, 97.6 mW); fail log macros over `u_chan0` and `u_chan2`; the AHB fence west of `u_chan3`'s corridor; the strip derived again and tried with up to four placements a height (480 um kept) |
| 1.4 | 765848b | A per-channel select for the fail log (`LOG_CTRL` bits 7:4, reset 0xF1) as a functional ECO on release 1.3's routed top: 49 cells, no pin, outline or partition view changed |
| 1.5 | d0bd669 | Release 1.4's select folded into the RTL and testbench; spare cell groups at both levels for metal-only changes; both levels laid out again on release 1.3's floorplan with release 1.4's pins and outlines |
| 1.6 | 0914d03 | A `LOG_CTRL` write with bits 7:4 all zero keeps the select, so release 1.3's software logs every channel again: a metal-only change of release 1.5's top on three spare gates, Metal1 to Metal3 and their vias, 12 nets with new wires |

Releases 1.0 to 1.5 stay buildable from their own commits. Release 1.5 was
last built from its commit by release-8, and its layouts are rebuilt byte for
byte by every `make signoff` of release 1.6. Release 1.4 was last built by its
own release run (release-6); 1.0 to 1.3 were not built again here. The limits
of 1.0 predate the capture mode.

The partition's figures are release 1.5's (chan-signoff-16). The top's are
those of the changed top, from eco-signoff-3 and flat-timing-26, on the
layout that the release run (release-9) rebuilt byte for byte, with release
1.5's (top-signoff-32, flat-timing-23) where they moved.

| Target (specification) | Limit | Partition `cdr_chan` | Top `cdr_top` |
|---|---|---|---|
| Sign-off verdict at the release bars, modes `func`, `shift`, `capture` | `SIGNOFF PASS` | PASS | PASS |
| Setup slack, slow corner, 5% OCV, every mode | >= 0 | +0.926 ns | +1.188 ns (1.5 the same) |
| Hold slack, every corner and mode | >= 0 | +0.098 ns | +0.066 ns (1.5 the same) |
| Select registers, setup and hold slack (slow, fast, `func`) | >= 0 | | 6.284 and 0.316 ns at the least (1.5: 7.405 and 0.316); through the used spares 6.284 and 0.609 ns |
| Clock insertion delay, wclk pin to any sink (flat, slow) | 5.1 ns | | 4.20 ns (a record queue entry) |
| Skew within each clock (flat, slow corner) | 0.6 ns | | 0.41, 0.43, 0.39 ns (wclk, lclk, hclk) |
| Skew between clocks at the crossing endpoints (flat) | 0.6 ns | | 0.395 ns slow, 0.270 typical, 0.164 fast |
| Forwarded clocks at their pins against their clock's mean register arrival (flat) | 0.1 ns at each corner | | +0.077 and +0.009 ns slow, +0.033 and -0.000 typical, +0.015 and -0.008 fast (`lclk_out`, `hclk_out`), as release 1.5 |
| Channel select registers to the record queues' entry gates (flat, gating checks) | >= 0 | | 32 pairs, least setup slack 5.60 ns (slow), least hold slack 0.81 ns (fast) |
| Static IR drop per level (throughput workload) | 1.5% | 0.060% | 0.199% (0.189% VDD) |
| Static IR drop in all, each rail | 3% | | 0.248% (VDD), 0.259% (VSS) |
| DRC, LVS (kit decks; the extra rules are left out above 10,000 cells) | clean | clean | clean |
| Antennas | none | none | none |
| Slew, capacitance, fanout | Liberty and SDC | clean | clean |
| Global-route overflow before detailed routing | none | 0 | 0 |
| Router's own final check of the routed layout | no violation | 0 | 0 |
| Cells changed by the top's repair stage after routing (hold, antennas) | only what extraction shows | no such stage | none |
| Metal-only change: cells added, removed, moved, resized; nets rerouted | 0; the plan's 12 | | 0, 0, 0, 0; 12 |
| Metal-only change: layers changed | the fewest that route it | | Metal1, Via1, Metal2, Via2, Metal3; Via3 to TopMetal2 and the base layers unchanged |
| Pins and outline against release 1.4 | unchanged | unchanged | unchanged |
| Equivalence with the RTL (the top with the patched RTL's synthesis) | proved | proved | proved |
| Spare cells (count, groups, farthest function cell from a group) | plan; reach 175 um and 350 um | 396, 36 groups, 160.8 um | 517, 33 groups, 3 used; 300.8 um on release 1.5's placement, 324.5 um on the routed top |
| Throughput (testbench workload) | 16 bits a cycle | 16.0 | 16.0 |
| Line and branch coverage | 90% | 98.9%, 97.2% | 99.1%, 98.0% |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 93.3%, 100% (the two survivors caught by unit checks) |
| Outline | square at 52% start utilization, side at most 1,110 um | 1,110 um, 51.9% at the start of placement without spares, 52.4% with them | 4,610.64 x 1,630.32 um, 30 um channels, 480 um strip |
| Cells at synthesis (sign-off's count) | about 16,000 and 13,000 | 16,034 | 11,327, the patched RTL (1.5: 11,300) |
| Placed cells, all levels | about 77,000 | 20,512 each with 396 spares (fill left out) | 69,133 in all (sign-off's count, buffers and ties aside; 1.5: 69,115) |
| Cell area, spares included | | 323,342 um2 | 499,606 um2 |
| Power at the throughput workload (typical) | | 19.3 mW (1.4: 21.0, the drop from the layout, `runs/cdr_chan_power_split_1.rst`) | 91.3 mW, the partitions at their own figure |
| Loop latency (RTL) | 6 lclk cycles, and 1 from votes to phase | 2.5 and 1 | |
| Scan shift, all chains (stitched netlists) | pass | pass, 4 chains | pass, 20 chains |

At the partition's edge, sign-off's DRC of the top treats `cdr_chan` as a
macro of the project's own. Its inside counts as checked by the partition's own
sign-off run, which passed DRC and LVS on the same GDS file, and the top's
shapes are checked against the partition's metal for spacing and shorts, as
for the kit's SRAMs.

What is open or not covered (each also in the integration notes and the test
plan):

- `signoff/pending` is empty: no check of sign-off or of the project is open.
- `make ci` runs in three lanes side by side at pinned thread counts. A clean
  clone of cf788e8 passed its 14 steps in 581 s (9.7 minutes) of wall time on
  an otherwise idle machine, and one of 0914d03 in 875 s with the release run
  sharing the machine; the top's function sign-off sets that time.
- Release 1.6's change used three spare gates of the top. No spare flop,
  buffer or delay cell and no partition spare has been used, so clocking a
  spare flop, putting it in a scan chain and repeating a long net rest on the
  specification's derivation alone. Release 1.4's sizing case no longer fits
  in the two register groups after release 1.6 and would take a NOR2 from a
  strip group. The feed fences' south band of comparator port buffers has no
  spare group, since the only change there would be to a port.
- With Via3 and above held, an antenna fault on a new wire could not be
  mended by a layer jump. Release 1.6 had none; the specification names the
  cures on the lower masks.
- The held layers of release 1.6 are compared shape by shape by sign-off's
  frozen check and the rest of the layout by `check-eco-def`. No GDS XOR of
  the two tops was run, and no scratch routing with an empty change was run
  as a control.
- The interface does not time `LOG_CTRL` bit 0 against the records; the
  release 1.6 bench judges it within eight cycles.
- The top's own `wclk` logic (the reset copies, forcing registers and the
  leaves' enables) lies within reach of a gate only at the `lclk` budget; a
  change there must drive its long wire from a spare `buf_4` (design review,
  R56).
- Sign-off's DRC runs without the kit's extra rules at both levels, as its
  release bars leave them out above 10,000 cells.
- The scan shift simulation runs without delays and captures one pattern. The
  capture cycle is timed in the mode `capture`, not simulated with delays.
- Mutants that survive sign-off's draw: the partition's sampler tail bit,
  which no port or register can show (the test plan gives the argument), and
  two at the top, the compare counter saturation bit, which only the counter
  saturation harness reaches (about 2^28 compared half-words, too long for the
  testbench), and an inverted entry gate clock, which only the record queue
  harness shows (its inputs change at the falling edge). Sign-off's check still
  counts them. No mutant of the top's draw falls on the select logic, in
  release 1.5's run or in the changed top's. Three select mutants applied by
  hand (patches in `tests/cases`) were each caught by the select runs; they
  ran once and are not in CI (test plan, Channel select). The zero test of
  release 1.6 is mutated only by the unit proof's bad copy, which CI runs.
- The top's area was tried twice and not reduced, and release 1.5 keeps
  release 1.3's floorplan. The strip stays at 480 um: 440 and 460 um routed
  globally without overflow in only some placements (`runs/cdr_top_strip_2.rst`).
- Each record queue still needs a second box west of its partition's feed
  corridor, 7 to 13 um wide at 480 um, and those of `u_queue0` and `u_queue2`
  stand over their fail log macros.
- `lclk_out` stands +0.077 ns from its clock's mean register arrival at the
  slow corner, 0.023 ns inside the limit, in release 1.5 and in release 1.6. The clock
  balance pads it on global routes with a lead that two layouts measured, so
  the margin rests on the flat timing, which fails an offset over 0.1 ns.
- The top's least hold slack is +0.066 ns (fast corner, a fail log write
  register into its SRAM's data input), against +0.115 ns in release 1.4; the
  layout's repair stage after routing mends hold only under 0.05 ns and found
  no such path. Release 1.6's change does not touch it.
- The partition's power at the throughput workload fell from 21.0 to 19.3 mW
  between releases 1.4 and 1.5. One run on release 1.4's workload puts 1.68 mW
  of it on the new layout and 0.013 mW on the workload; which part of the
  layout carries it was not found, since release 1.4's split is not kept.
- The queues' lclk leaf buffers, and the trees below their entry gates, stand
  outside and along the queue fences, where the tree builder places them.
- The design review's findings R50 to R58 on the spare plan and R59 to R73
  on release 1.6's change are answered in the specification or left with
  their reason (`doc/design_review.rst`).
- On release 1.6 no `LOG_CTRL` write deselects every channel. A driver that
  wrote 0x00 or 0x01 to stop logging must clear bit 0 instead, and the
  records are then counted in `LOG_LOST` (interface note, Channel select).
- The select runs cannot present a record in the first lclk cycle after
  `lrst_n` ends (a channel must lock and align first), judge the records queued
  at a deselect with every channel failing by bounds, and run held writes with
  one and four wait states only; the test plan lists these.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench (Verilator) and the clock-gate cell model for the project's own simulations |
| `eco/` | Release 1.6's RTL and testbench patches and the design file of the patched copies |
| `model/` | Bit-accurate Python model of loop, aligner and compare |
| `doc/` | Specification (`plan.rst`), interface, loop and alignment sections, top design note, review table, test plan, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage and level, the RC corners shared by both, the scan scripts, the spare cell placement (`flow/common/spares.tcl`), release 1.6's metal-only change (`flow/cdr_top_eco`) and the hand-off views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/` | The project's own checks: floorplan, spare cells, flat timing, hand-off read-back, abstracts against release 1.4, cell and unit counts, pin map, CI and sign-off drivers |
| `tests/` | Unit harnesses against the model, loop latency, four-state reset simulation, scan shift simulation; `tests/cases/` holds the project's own test inputs |
| `runs/` | Run table (`runs.csv`) and a record of each run that decided something |

## Tools

The installed `signoff` command (1.6d) is the project's sign-off and is
required. The synthesis, layout, four-state simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
The flow also uses OpenROAD and OpenSTA (pictures, flat timing, hand-off
checks), Yosys and Verilator (testbench, scan shift simulation, loop latency),
KLayout (GDS merge, hand-off checks), SymbiYosys (`sby`, the select proof),
`patch` (the ECO patches and the bad copies of the unit checks) and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Building and testing

All results go to `build/`. When working, make it a link to a folder outside
the checkout (`ln -s /var/cache/hamamelis/build build`); CI builds in place.
Every stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command. Three lanes side by side at pinned thread counts: lock, design, bench, coverage and mutant sign-off of each level (one lane each); and the four-state reset simulation; the loop latency check and its two bad copies; the counter saturation check and the record queue check, each with its bad copy; the release 1.6 select proof and its bad copy; the partition flow through placement, spares included, its floorplan check and spare check and the same checks on spoiled copies; early sign-off of the placed partition; equivalence of the placed partition with its RTL; early sign-off and floorplan check of the top on views of the placed partition; the top placed on those views, and its spare check with a spoiled copy. Ends with `N passed, N failed`. |
| `make signoff` | Both levels of release 1.5 from the committed files to GDS, then the sign-off command on each at its release bars, the floorplan and spare checks, the abstract's antenna check, the scan shift simulation through all chains, the flat timing across the hierarchy with its planted-delay check and its run on cut select paths, the four-state reset simulation, the loop latency check, the counter saturation check, the record queue check; then release 1.6: the select proof, the patched RTL's synthesis, the ECO plan and stage on release 1.5's routed top, its picture, the change and spare checks with their bad copies, the changed top's sign-off at the release bars, its scan shift simulation, flat timing, changed-path report and the four-state simulation of the patched RTL; and last the hand-off views of the partition and the changed top with their read-back check, reports and spoiled copies, and the comparison of both abstracts with release 1.4's. The layout runs at a pinned 8 threads (`FLOW_THREADS`), sign-off at `SIGNOFF_JOBS`. Sign-off compares its figures with `runs/signoff.csv`, which a run with `--record` of its own writes. Ends with `N passed, N failed`. |
| `make handoff`, `make handoff-check`, `make handoff-check-bad`, `make handoff-reports` | The hand-off views from the results of `make signoff`, their read-back check, the same check on spoiled copies, and the reports delivered with them (below) |
| `make compare-abstracts`, `make compare-abstracts-bad` | Outline and pins of both hand-off LEFs against release 1.4's (`tests/cases/*_pins_1p4.lef`), and a copy with one pin moved by a track, which must fail |
| `make check-spares-chan`, `make check-spares-top` | The placed spares held to the specification: groups by region and kind, ties within the group, open outputs, and the farthest function cell from a group against the reach, with `-bad` targets on a copy without one group |
| `make gds-chan`, `make gds-top` | One level to GDS (the top uses the partition's routed views) |
| `make flat-timing`, `make flat-timing-planted`, `make flat-timing-gating-bad` | Flat timing of both levels from their sign-off runs' netlists and parasitics: insertion delay, skew within each clock and between clocks, the forwarded clocks at their pins, and the channel select registers against the record queues' entry gates with the gates' setup and hold slack, at the slow, typical and fast corners, and the inter-clock skew report (`build/flat_timing/skew_report_*.rst`); the planted-delay check of the skew measurement; the slow corner on constraints that cut the select paths, which must fail |
| `make scan-chan`, `make scan-top` | Scan shift simulation of the partition's 4 chains and of the top's 20 chains, with `-bad` targets on spoiled copies |
| `make loop-latency`, `make loop-latency-bad` | Loop latency on the RTL, and on two bad copies: one extra stage in the phase update (fails the one-cycle limit alone) and five registers ahead of the vote sum (fails the 6-cycle limit alone) |
| `make counter-saturation`, `make counter-saturation-bad` | The channel's compare counters driven to saturation on the RTL, and on a copy with one bit of the saturated value inverted |
| `make record-queue`, `make record-queue-bad` | A fail record queue alone with its inputs changed at the falling edge, on the RTL, and on a copy with the entry gates' clock inverted |
| `make fourstate` | Four-state reset simulation |
| `make unit-select`, `make unit-select-bad` | Proof of release 1.6's select load rule on the AHB slave with the RTL patch applied, and on a copy with one bit left out of the zero test, which must fail |
| `make eco-plan`, `make eco-top`, `make gds-eco`, `make signoff-eco` | Release 1.6: the plan run on placement estimates, the metal-only change on release 1.5's routed top (`build/cdr_top_eco`), its GDS and its sign-off (`signoff/cdr_top_eco.toml`) |
| `make check-eco-def`, `make check-spares-eco`, `make scan-eco`, `make flat-timing-eco`, `make eco-paths`, `make handoff-eco` | The changed top against release 1.5's DEF, its spares with the used ones listed (each with a `-bad` target), its scan shift simulation, flat timing, the slack of the changed paths, and the hand-off views from it |

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/cdr_top/`
and `build/handoff/cdr_chan/` (`make handoff-top` and `make handoff-chan` for
one level). Release 1.6's views are those of `make handoff-eco`, which takes
the top from the changed top and its sign-off run. They are taken from the routed databases and from the parasitics
of each level's own sign-off run, so `make signoff` must have run first. The
hand-off targets never run a layout stage or the sign-off command.

| View | Files (top) | What it is |
|---|---|---|
| GDS | `cdr_top.gds` | The top's final GDS, with the four partitions' and the SRAMs' own layout merged in |
| LEF | `cdr_top.lef` | Abstract of the routed top: outline, pins with their layers and antenna data, obstructions up to TopMetal1, none of them over a pin on its layer, nothing on TopMetal2 |
| Liberty | `cdr_top_slow.lib`, `_typ.lib`, `_fast.lib` | Timing model of the routed top, written in one session per corner on that corner's sign-off parasitics |
| Netlist | `cdr_top.v`, `cdr_top.pg.v` | Routed netlist without and with supply pins, fill cells left out |
| SPEF | `cdr_top_slow.spef`, `_typ.spef`, `_fast.spef` | The sign-off run's extraction: maximum RC at slow, nominal at typical, minimum RC at fast |
| SDC | `cdr_top_func.sdc`, `cdr_top_shift.sdc`, `cdr_top_capture.sdc` | Each mode's constraints with the specification's port budgets, resolved on the routed layout |

The partition's folder holds the same set. Its LEF and Liberty are the views
that the top was built and signed off on. The integration notes say how each
view is meant to be used.

`make handoff-reports` gathers the reports delivered with the views in
`build/handoff/reports/`: the inter-clock skew at the crossing endpoints and the
clock insertion delay and the forwarded clocks at their pins at the slow, typical and fast corners, from `make flat-timing`, and
the static IR drop of each level and in all against 3% a rail
(`scripts/ir_report.py`). Each names the commit it was written from. The
release record (`runs/release_9.rst`) holds excerpts of them, and `runs/reports/` the reports of release-9.

`make handoff-check` reads every view back. OpenSTA reads each Liberty,
netlist, SPEF and SDC, and fails on any warning, on a port without its
Liberty pin, on a loaded net without parasitics and on a missing port budget.
OpenROAD reads each LEF with the technology LEF and links the netlist with
supply pins on the LEF views. No obstruction of either LEF may overlap a pin
shape on its layer. KLayout
reads each GDS and looks for the top cell, the partitions `u_chan0` to
`u_chan3`, the 14 SRAMs and any shape on TopMetal2. The check also times the routed top from its hand-off netlist,
SPEF and SDC, and holds the slow Liberty's setup, hold and output figures at
every port to it within 50 ps. `make handoff-check-bad` runs the same checks
on spoiled copies, one kind of view at a time (the LEF twice: once with a
TopMetal2 obstruction, once with an obstruction over a pin), and passes only if
each spoiled view fails. The reports are written to `build/handoff/check/` and
`build/handoff/check_spoiled/`.
