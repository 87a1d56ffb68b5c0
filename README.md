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

![Routed top level of release 1.8, 4,610.64 x 1,630.32 um: four partitions along the south edge, the top's logic, its spare cell groups and the two fail log SRAMs in the north strip](doc/figures/cdr_top_routed.png)

## Status

Release 1.8 mends one fault of release 1.7 in the partition's alignment
search. Release 1.7's prefetch reads every written word, so that a length
raised near the end finds its words, and the search had counted the care bits
of words beyond `PATTERN_WORDS` that the source sent or that a lowered
`PATTERN_WORDS` left beyond the end. A channel could then align on them where
it must time out. Each expected window half-word now carries a bit that
records whether its word lay below `PATTERN_WORDS` when the search took it,
and the search reads the care through that bit; the compare keeps the
window's own care, so a raised length still passes at every offset (alignment
note, Alignment search and Pattern buffer; design review, R82). The testbench
has both cases at the end of `test=pattern`. They failed on release 1.7's RTL
with 32 errors and pass on release 1.8's, with release 1.7's length raise
sweep and every other run passing (`runs/bench_release_1_8.rst`).

Only the partition's RTL changes. Both levels are laid out again from the
RTL on release 1.5's floorplan with release 1.4's pins and outlines
(specification, Release 1.8), the top on the new partition views. The
partition's route stage now follows the guides that its global-route stage
saved, as the top's does, since a second global route of the new placement
had ended a track over (`runs/cdr_release_1_8.rst`). No spare cell is used.

Release 1.8 is commit ae5a533. Its `make signoff` from a clean checkout
(release-13) built both levels, gave `SIGNOFF PASS` at the release bars in
`func`, `shift` and `capture` for the partition and the top, with
`signoff/pending` empty, and passed every check of the project, 17 of 17 steps
(`runs/release_13.rst`). The figures below are those of release-13. Its final
DEFs equal byte for byte those of the sign-off runs chan-signoff-24 and
top-signoff-41, whose figures were recorded, and its flat timing equals
flat-timing-35 (`runs/cdr_release_1_8.rst`). The commits after ae5a533 change
only documents and records.

| Target (specification) | Limit | Partition `cdr_chan` | Top `cdr_top` |
|---|---|---|---|
| Sign-off verdict at the release bars, modes `func`, `shift`, `capture` | `SIGNOFF PASS` | PASS | PASS |
| Setup slack, slow corner, 5% OCV, every mode | >= 0 | +0.894 ns | +1.105 ns |
| Hold slack, every corner and mode | >= 0 | +0.097 ns | +0.061 ns |
| Clock insertion delay, wclk pin to any sink (flat, slow) | 5.1 ns | | 4.26 ns (a record queue entry) |
| Skew within each clock (flat, slow corner) | 0.6 ns | | 0.43, 0.42, 0.37 ns (wclk, lclk, hclk) |
| Skew between clocks at every crossing endpoint, select crossing included (flat) | 0.6 ns | | 0.336 ns slow, 0.219 typical, 0.163 fast |
| Forwarded clocks at their pins against their clock's mean register arrival (flat) | 0.1 ns at each corner | | -0.014 and +0.032 ns slow, -0.032 and +0.014 typical, -0.032 and +0.004 fast (`lclk_out`, `hclk_out`) |
| Static IR drop per level (throughput workload) | 1.5% | 0.052% | 0.191% (VSS) |
| Static IR drop in all, each rail | 3% | | 0.233% (VDD), 0.242% (VSS) |
| DRC, LVS (kit decks; the extra rules are left out above 10,000 cells) | clean | clean | clean |
| Antennas | none | none | none |
| Slew, capacitance, fanout | Liberty and SDC | clean | clean |
| Global-route overflow before detailed routing | none | 0 | 0 |
| Router's own final check of the routed layout | no violation | 0 | 0 |
| Cells changed by the top's repair stage after routing (hold, antennas) | only what extraction shows | no such stage | none: its extraction showed no fault |
| Pins and outline against release 1.4 | unchanged | unchanged | unchanged |
| Equivalence with the RTL | proved | proved | proved |
| Spare cells (count, groups, farthest function cell from a group) | plan; reach 175 um and 350 um | 396, 36 groups, 162.4 um | 517, 33 groups, none used, 294.8 um |
| Throughput (testbench workload) | 16 bits a cycle | 16.0 | 16.0 |
| Line and branch coverage | 90% | 98.9%, 97.3% | 99.2%, 98.1% |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 93.3%, 100% (the two survivors caught by unit checks) |
| Outline | square at 52% start utilization, side at most 1,110 um | 1,110 um | 4,610.64 x 1,630.32 um, 30 um channels, 480 um strip |
| Cells at synthesis (sign-off's count) | about 16,000 and 13,000 | 15,924 | 11,388 |
| Placed cells, all levels | about 77,000 | 20,393 each (sign-off's count, fill left out) | 68,697 in all (sign-off's count, buffers and ties aside) |
| Cell area, spares included | | 322,228 um2 | 502,912 um2 |
| Power at the throughput workload (typical) | | 18.5 mW | 88.2 mW, the partitions at their own figure |
| Loop latency (RTL) | 6 lclk cycles, and 1 from votes to phase | 2.5 and 1 | |
| Scan shift, all chains (stitched netlists) | pass | pass, 4 chains | pass, 20 chains |

At the partition's edge, sign-off's DRC of the top treats `cdr_chan` as a
macro of the project's own. Its inside counts as checked by the partition's own
sign-off run, which passed DRC and LVS on the same GDS file, and the top's
shapes are checked against the partition's metal for spacing and shorts, as
for the kit's SRAMs.

| Release | Commit | What it brought |
|---|---|---|
| 1.0 | e6139d0 | Both levels signed off in `func` and `shift` on the 52% partition outline |
| 1.1 | 604c3e1 | The capture mode; repair in all three modes and an ECO that changes only what extraction shows; a top that routes globally without overflow; the forwarded clocks balanced at their pins; tests for the surviving mutants; sign-off at the release bars |
| 1.2 | e6742bf | Each record queue whole and fenced over its partition; the strip's height derived from its wire demand; abstracts whose pins a router reaches without a fault; via stacks thinned under the strip's straps; the test control trees held |
| 1.3 | d15f326 | Record queue entries behind clock gates (11,306 cells at the top, 97.6 mW); fail log macros over `u_chan0` and `u_chan2`; the AHB fence west of `u_chan3`'s corridor; the strip derived again and tried with up to four placements a height (480 um kept) |
| 1.4 | 765848b | A per-channel select for the fail log (`LOG_CTRL` bits 7:4, reset 0xF1) as a functional ECO on release 1.3's routed top: 49 cells, no pin, outline or partition view changed |
| 1.5 | d0bd669 | Release 1.4's select folded into the RTL and testbench; spare cell groups at both levels for metal-only changes; both levels laid out again on release 1.3's floorplan with release 1.4's pins and outlines |
| 1.6 | 0914d03 | A `LOG_CTRL` write with bits 7:4 all zero keeps the select, so release 1.3's software logs every channel again: a metal-only change of release 1.5's top on three spare gates, Metal1 to Metal3 and their vias, 12 nets with new wires |
| 1.7 | b5997bc | Ready ports held low after a one-cycle domain reset; the time-out, stop, status and prefetch mended under register writes during traffic; stale flags after a one-cycle `lrst_n` cleared; the select registered on lclk at each queue; release 1.6 folded into the RTL and both levels laid out again with release 1.4's pins |
| 1.8 | ae5a533 | The alignment search bounded at `PATTERN_WORDS` as it takes each expected half-word; both levels laid out again with release 1.4's pins, the partition routed on its global-route stage's guides |

Releases 1.0 to 1.7 stay buildable from their own commits. Release 1.7 was
last built from its commit by its release run release-12 (`runs/release_12.rst`),
release 1.6 by release-9, and its layouts were rebuilt from a75490a (its
commit with later documents) for the flat timing of `runs/flat_timing_3.rst`.
Release 1.5 was built by every release run of 1.6, release 1.4 by its own
release run (release-6); 1.0 to 1.3 were not built again here. The limits of
1.0 predate the capture mode.

Release 1.6 stays buildable from its own commit, 0914d03, where `make` builds
release 1.5's layouts and applies the metal-only change. Its scripts, patches
and sign-off configuration stay in `flow/cdr_top_eco`, `eco/` and
`signoff/cdr_top_eco.toml`, outside this build and CI.

What is open or not covered (each also in the integration notes and the test
plan):

- `signoff/pending` is empty: no check of sign-off or of the project is open.
- The equivalence check (`equiv`) proves both levels. Sign-off's RTL check
  (`rtl`) of the partition notes that 82 of its 7,999 compare points, the
  alignment search's `cared2` registers, rest on 20,000 random cycles rather
  than a proof.
- `make ci` runs in three lanes side by side at pinned thread counts. On
  release 1.8 (a clean clone of ae5a533, with an empty HOME) it passed 14 of
  14 steps in 10 min 34 s here.
- No spare cell is used in releases 1.7 and 1.8. Release 1.6's change used three spare
  gates of release 1.5's top; no spare flop, buffer or delay cell and no
  partition spare has been used, so clocking a spare flop, putting it in a
  scan chain and repeating a long net rest on the specification's derivation
  alone. The feed fences' south band of comparator port buffers has no spare
  group, since the only change there would be to a port.
- The interface does not time `LOG_CTRL` bit 0 against the records; the
  bench judges it within eight cycles.
- The top's own `wclk` logic (the reset copies, forcing registers and the
  leaves' enables) lies within reach of a gate only at the `lclk` budget; a
  change there must drive its long wire from a spare `buf_4` (design review,
  R56).
- Sign-off's DRC runs without the kit's extra rules at both levels, as its
  release bars leave them out above 10,000 cells.
- Every sign-off run leaves the kit's SRAM layouts out of DRC. A top run that
  found no partition report and so checked inside the partitions
  (top-signoff-40) flagged 2,048 Metal1 pin shapes off the 5 nm grid inside
  the kit's 256x32 capture SRAMs, which the hand-off GDS merges in
  (`runs/cdr_release_1_8.rst`).
- The scan shift simulation runs without delays and captures one pattern. The
  capture cycle is timed in the mode `capture`, not simulated with delays.
- Mutants that survive sign-off's draw: the partition's sampler tail bit,
  which no port or register can show (the test plan gives the argument), and
  two at the top, the compare counter saturation bit, which only the counter
  saturation harness reaches (about 2^28 compared half-words, too long for the
  testbench), and an inverted entry gate clock, which only the record queue
  harness shows (its inputs change at the falling edge). Sign-off's check still
  counts them. Three select mutants applied by hand to release 1.5's RTL
  (patches in `tests/cases`) were each caught by the select runs of that
  release; they were not applied to release 1.7 or 1.8 and are not in CI.
- The top's area was tried twice and not reduced, and release 1.8 keeps
  release 1.3's floorplan. The strip stays at 480 um: 440 and 460 um routed
  globally without overflow in only some placements (`runs/cdr_top_strip_2.rst`).
- Each record queue still needs a second box west of its partition's feed
  corridor, 7 to 13 um wide at 480 um, and those of `u_queue0` and `u_queue2`
  stand over their fail log macros.
- `hclk_out` stands +0.032 ns from its clock's mean register arrival at the
  slow corner, and the skew within each clock is at most 0.433 ns (wclk).
  The clock balance pads the groups on global routes, so these margins rest
  on the flat timing, which fails either limit.
- The partition's power at the throughput workload is 18.5 mW, against 20.1
  mW in release 1.7 and 19.3 mW in releases 1.5 and 1.6, and its cell area
  fell by 4,529 um2 while release 1.8 adds a handful of cells. Neither change
  was traced to its cause (`runs/cdr_release_1_8.rst`).
- The layout tool's repair was seen to move the partition's scan port gates onto an
  inverted `scan_en`, which timing cannot see because every mode holds
  `scan_en` by case analysis. The layout now restores the polarity after each
  repair and logs each move (`tools/README.rst`, Known faults), and the scan
  shift simulation is the check that shows it.
- The queues' lclk leaf buffers, and the trees below their entry gates and
  select registers, stand outside and along the queue fences, where the tree
  builder places them.
- The design review's findings R50 to R58 on the spare plan, R59 to R73 on
  release 1.6's change, R74 to R81 on the faults mended in release 1.7 and
  R82 on the fault mended in release 1.8 are answered in
  the specification or left with their reason (`doc/design_review.rst`).
- No `LOG_CTRL` write deselects every channel. A driver that wrote 0x00 or
  0x01 to stop logging must clear bit 0 instead, and the records are then
  counted in `LOG_LOST` (interface note, Channel select).
- The select runs cannot present a record in the first lclk cycle after
  `lrst_n` ends (a channel must lock and align first), judge the records
  queued at a deselect with every channel failing by bounds, and run held
  writes with one and four wait states only; the test plan lists these.
- The one-cycle `lrst_n` test pauses the source before word 1 and offers the
  running pattern's data again, so an expected buffer left uncleared would not
  be caught. The lowered time-out test allows `flag_fail` 16 lclk edges after
  the write, a bound of the bench's own, since the interface gives none. The
  stop sweeps check that the counters, record, status and flags agree, not the
  exact cycle of the stop. After a one-cycle `lrst_n` the bench checks that the
  flags do not rise again, not the edge at which they fall. The new tests ran
  at 0 ppm with one seed (test plan).
- The search beyond the pattern feeds words beyond the end that match the
  device, so it catches a search that counts their care bits but not one that
  only eliminates on them, and it dates each `PATTERN_WORDS` write from the
  time-out, so only on a channel that times out (test plan). The aligner's
  model still times out by equality with `ALIGN_TIMEOUT` where the RTL
  compares by "at or above"; the unit comparison with the model
  (`tests/unit/align`, outside make and CI) does not present that case.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench (Verilator) and the clock-gate cell model for the project's own simulations |
| `eco/` | Release 1.6's RTL and testbench patches and the design file of the patched copies, used by release 1.6's build at 0914d03 and not by this one |
| `model/` | Bit-accurate Python model of loop, aligner and compare |
| `doc/` | Specification (`plan.rst`), interface, loop and alignment sections, top design note, review table, test plan, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage and level, the RC corners shared by both, the scan scripts, the spare cell placement (`flow/common/spares.tcl`), release 1.6's metal-only change (`flow/cdr_top_eco`, run at 0914d03 and outside this build) and the hand-off views |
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
`patch` (the bad copies of the unit checks) and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Building and testing

All results go to `build/`. When working, make it a link to a folder outside
the checkout (`ln -s /var/cache/hamamelis/build build`); CI builds in place.
Every stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command. Three lanes side by side at pinned thread counts: lock, design, bench, coverage and mutant sign-off of each level (one lane each); and the four-state reset simulation; the loop latency check and its two bad copies; the counter saturation check and the record queue check, each with its bad copy; the channel select proof on the AHB slave and its bad copy; the partition flow through placement, spares included, its floorplan check and spare check and the same checks on spoiled copies; early sign-off of the placed partition; equivalence of the placed partition with its RTL; early sign-off and floorplan check of the top on views of the placed partition; the top placed on those views, and its spare check with a spoiled copy. Ends with `N passed, N failed`. |
| `make signoff` | Both levels from the committed files to GDS, then the sign-off command on each at its release bars, the floorplan and spare checks, the abstract's antenna check, the scan shift simulation through all chains, the flat timing across the hierarchy with its planted-delay check, the four-state reset simulation, the loop latency check, the counter saturation check, the record queue check and the channel select proof, each with its bad copies; and last the hand-off views of both levels with their read-back check, reports and spoiled copies, and the comparison of both abstracts with release 1.4's. The layout runs at a pinned 8 threads (`FLOW_THREADS`), sign-off at `SIGNOFF_JOBS`. Sign-off compares its figures with `runs/signoff.csv`, which a run with `--record` of its own writes. Ends with `N passed, N failed`. |
| `make handoff`, `make handoff-check`, `make handoff-check-bad`, `make handoff-reports` | The hand-off views from the results of `make signoff`, their read-back check, the same check on spoiled copies, and the reports delivered with them (below) |
| `make compare-abstracts`, `make compare-abstracts-bad` | Outline and pins of both hand-off LEFs against release 1.4's (`tests/cases/*_pins_1p4.lef`), and a copy with one pin moved by a track, which must fail |
| `make check-spares-chan`, `make check-spares-top` | The placed spares held to the specification: groups by region and kind, ties within the group, open outputs, and the farthest function cell from a group against the reach, with `-bad` targets on a copy without one group |
| `make gds-chan`, `make gds-top` | One level to GDS (the top uses the partition's routed views) |
| `make flat-timing`, `make flat-timing-planted` | Flat timing of both levels from their sign-off runs' netlists and parasitics: insertion delay, skew within each clock and between clocks at every crossing endpoint, the forwarded clocks at their pins, at the slow, typical and fast corners, and the inter-clock skew report (`build/flat_timing/skew_report_*.rst`); and the planted-delay check of the skew measurement |
| `make scan-chan`, `make scan-top` | Scan shift simulation of the partition's 4 chains and of the top's 20 chains, with `-bad` targets on spoiled copies |
| `make loop-latency`, `make loop-latency-bad` | Loop latency on the RTL, and on two bad copies: one extra stage in the phase update (fails the one-cycle limit alone) and five registers ahead of the vote sum (fails the 6-cycle limit alone) |
| `make counter-saturation`, `make counter-saturation-bad` | The channel's compare counters driven to saturation on the RTL, and on a copy with one bit of the saturated value inverted |
| `make record-queue`, `make record-queue-bad` | A fail record queue alone with its inputs changed at the falling edge, on the RTL, and on a copy with the entry gates' clock inverted |
| `make fourstate` | Four-state reset simulation |
| `make unit-select`, `make unit-select-bad` | Proof of the channel select's load rule on the AHB slave of `rtl/`, and on a copy with one bit left out of the zero test, which must fail |

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/cdr_top/`
and `build/handoff/cdr_chan/` (`make handoff-top` and `make handoff-chan` for
one level). They are taken from the routed databases and from the parasitics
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
release record (`runs/release_13.rst`) holds excerpts of them, and `runs/reports/` the reports of release-13.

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
