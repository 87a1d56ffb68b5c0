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

![Routed top level of release 1.3, 4,610.64 x 1,630.32 um: four partitions along the south edge, the top's logic and the two fail log SRAMs in the north strip; the ECO's cells are marked in the strip picture below](doc/figures/cdr_top_routed.png)

## Status

Release 1.4 is commit 765848b. It is release 1.3's layout with a functional
ECO on the routed top, which adds a select bit a channel to the fail log's
`LOG_CTRL` (bits 7:4), so that the tester's software can keep a noisy channel
out of the log. The RTL and scripts of release 1.3 stay frozen, so `make`
still rebuilds its database. The change stands as patches in `eco/`, applied
to copies of `rtl/` and `tb/`, and `flow/cdr_top_eco/select.tcl` edits the
routed top: 49 cells added in the fill nearest their targets, none removed,
resized or moved, 96 nets rerouted. Its `make signoff` from a clean checkout
rebuilt the partition `cdr_chan`, release 1.3's top `cdr_top` and the ECO'd top
`cdr_top_eco`, and gave `SIGNOFF PASS` at sign-off's release bars for all
three, in the modes `func`, `shift` and `capture`, with every check of the
project passing (`runs/release_6.rst`). The ECO'd top keeps release 1.3's
ports, pins, pin order, outline, placement and clock tree but for the four new
registers, and is proved equal to the synthesis of the patched RTL. The figures
below are those of the ECO'd top (select-signoff-2, flat-timing-17) and of the
partition (chan-signoff-11), which the release run read again byte for byte.
`runs/` holds the table of runs and a record of each run that decided
something; `runs/cdr_top_eco_1.rst` is the ECO's.

![The north strip of the ECO'd top, west half above east half: the cells that the ECO added and its select nets in magenta, the record queues in orange, green, purple and blue, the feed and AHB fences in brown, the fail log macros in slate](doc/figures/cdr_top_eco_strip.png)

Release 1.3 was the second attempt at the top's area
(`runs/cdr_top_strip_2.rst`). Each record queue entry is now written through a
clock gate in place of a hold select, which took the top from 19,070 to 11,306
cells at synthesis and its power at the throughput workload from 114.7 to
97.6 mW. The fail log macros moved from over `u_chan1` and `u_chan2` to over
`u_chan0` and `u_chan2`, chosen from four placements by the nets that cross
the strip, and the AHB fence moved west of `u_chan3`'s feed corridor. The strip
was derived again and tried at 360 to 480 um with up to four placements a
height. 440 and 460 um routed globally without overflow in only some
placements, with the last tracks in `u_chan2`'s feed fence and at the queue
columns, so the strip stays at 480 um and the die keeps its area: the top's
area was tried twice, and what limits it now is the local crowding of the
fenced queues and feed slices, not the nets that cross the strip or the cells'
area (262 um would hold the cells).

| Release | Commit | What it brought |
|---|---|---|
| 1.0 | e6139d0 | Both levels signed off in `func` and `shift` on the 52% partition outline |
| 1.1 | 604c3e1 | The capture mode; repair in all three modes and an ECO that changes only what extraction shows; a top that routes globally without overflow; the forwarded clocks balanced at their pins; tests for the surviving mutants; sign-off at the release bars |
| 1.2 | e6742bf | Each record queue whole and fenced over its partition; the strip's height derived from its wire demand; abstracts whose pins a router reaches without a fault; via stacks thinned under the strip's straps; the test control trees held |
| 1.3 | d15f326 | Record queue entries behind clock gates (11,306 cells at the top, 97.6 mW); fail log macros over `u_chan0` and `u_chan2`; the AHB fence west of `u_chan3`'s corridor; the strip derived again and tried with up to four placements a height (480 um kept) |
| 1.4 | 765848b | A per-channel select for the fail log (`LOG_CTRL` bits 7:4, reset 0xF1) as a functional ECO on release 1.3's routed top: 49 cells, no pin, outline or partition view changed |

Releases 1.0 to 1.2 stay buildable from their own commits, and release 1.3 is
built again by every `make signoff` of release 1.4 as the ECO's base; 1.0 to 1.2
were not built again here. The limits of 1.0 predate
the capture mode. The testbench now stands in the locked set beside the
limits.

Release 1.4's figures: the partition's from chan-signoff-11 and the top's from
the ECO'd top (select-signoff-2, flat-timing-17), each read again by the
release run release-6 on byte-identical layouts. Release 1.3's top is given
where the ECO moved a figure.

| Target (specification) | Limit | Partition `cdr_chan` | Top, release 1.4 (`cdr_top_eco`) |
|---|---|---|---|
| Sign-off verdict, release bars, modes `func`, `shift`, `capture` | `SIGNOFF PASS` | PASS | PASS (and PASS for release 1.3's top `cdr_top`, the ECO's base) |
| Setup slack, slow corner, 5% OCV, every mode | >= 0 | +0.927 ns | +1.096 ns (1.3: +1.095) |
| Hold slack, every corner and mode | >= 0 | +0.101 ns | +0.115 ns |
| Clock insertion delay, wclk pin to any sink (flat, slow) | 5.1 ns | | 4.08 ns (a record queue entry) |
| Skew within each clock (flat, slow corner) | 0.6 ns | | 0.38, 0.42, 0.39 ns (wclk, lclk, hclk) |
| Skew between clocks at the crossing endpoints (flat) | 0.6 ns | | 0.37 ns slow, 0.16 ns fast |
| Forwarded clocks at their pins against their clock's mean register arrival (flat) | 0.1 ns at each corner | | +0.082 and +0.077 ns slow, +0.037 and +0.043 typical, +0.025 and +0.029 fast (`lclk_out`, `hclk_out`) |
| Static IR drop per level (throughput workload) | 1.5% | 0.059% | 0.216% (0.205% VDD) |
| Static IR drop in all, each rail | 3% | | 0.262% (VDD), 0.275% (VSS) |
| DRC, LVS (kit decks; the extra rules are left out above 10,000 cells, as at a release) | clean | clean | clean |
| Antennas | none | none | none |
| Slew, capacitance, fanout | Liberty and SDC | clean | clean |
| Global-route overflow before detailed routing | none | 0 | 0 |
| Router's own final check of the routed layout | no violation | 0 | 0 |
| Cells changed by the base top's ECO stage (hold, antennas) | only what extraction shows | no ECO stage | 96 hold buffers, 25 resized (release 1.3's layout) |
| Functional ECO of release 1.4: cells added, removed, moved | 78, 0, 0 at most (specification) | | 49, 0, 0 (none resized); 96 nets rerouted |
| Frozen layout against release 1.3 (ports, pins, pin order, outline, placement, clock tree) | kept, listed cells aside | | kept; the 4 select registers are the listed new clock sinks |
| Equivalence with the synthesis of the patched RTL | proved | | proved |
| Select nets, register to select gate (slow) | 3 ns budget | | 1.78 ns at most (3.4 mm, 5 buffers); least setup slack 6.03 ns |
| Throughput (testbench workload) | 16 bits a cycle | 16.0 | 16.0 |
| Line and branch coverage | 90% | 98.9%, 97.2% | 99.1%, 98.0% |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 93.3%, 100% (three more proved equivalent; the two survivors caught by unit checks) |
| Outline | square at 52% start utilization, side at most 1,110 um | 1,110 um, 51.9% at the start of placement | 4,610.64 x 1,630.32 um, 30 um channels, 480 um strip (unchanged by the ECO) |
| Cells at synthesis (sign-off's count) | about 16,000 and 13,000 | 16,034 | 11,345 (1.3: 11,306; corrected plan, see the specification) |
| Placed cells, all levels | about 77,000 | 20,204 each (fill left out) | 69,145 in all (sign-off's count, buffers and ties aside) |
| Power at the throughput workload (typical) | | 21.0 mW | 97.6 mW (the partitions at their own figure) |
| Loop latency (RTL) | 6 lclk cycles, and 1 from votes to phase | 2.5 and 1 | |
| Scan shift, all chains (stitched netlists) | pass | pass, 4 chains | pass, 20 chains (chain 19 four registers longer) |

At the partition's edge, sign-off's DRC of the top treats `cdr_chan` as a
macro of the project's own. Its inside counts as checked by the partition's own
sign-off run, which passed DRC and LVS on the same GDS file, and the top's
shapes are checked against the partition's metal for spacing and shorts, as
for the kit's SRAMs. The router's own final check of the top ended with no
violation (it had ended with two spacing faults at `u_chan3`'s pins
`reg_rdata[25]` and `reg_rdata[30]` in release 1.1), since no obstruction of
either abstract now covers a pin on its layer (see the integration notes, Pin
access).

What is open or not covered (each also in the integration notes and the test
plan):

- `signoff/pending` is empty: no check of sign-off or of the project is open.
- Sign-off's DRC runs without the kit's extra rules at both levels and on the
  ECO'd top, as its release bars leave them out above 10,000 cells.
- The scan shift simulation runs without delays and captures one pattern. The
  capture cycle is timed in the mode `capture`, not simulated with delays.
- Mutants that survive sign-off's draw: the partition's sampler tail bit,
  which no port or register can show (the test plan gives the argument), and
  two at the top, the compare counter saturation bit, which only the counter
  saturation harness reaches (about 2^28 compared half-words, too long for the
  testbench), and an inverted entry gate clock, which only the record queue
  harness shows (its inputs change at the falling edge). Sign-off's check still
  counts them. The ECO'd top's draw leaves the same two; the record queue
  harness also runs on the patched queue (`make record-queue-eco`). No
  mutant of the draw falls on the select logic; a planted wrong expectation
  shows that the select runs can fail instead.
- The top's area was tried twice and not reduced. The strip stays at 480 um:
  440 and 460 um routed globally without overflow in two of four and two of
  three placements, the last tracks lying in `u_chan2`'s feed fence and at the
  edges of the queue columns, crowded by the fenced registers and their clock
  trees, at 0.60 to 0.64 of a cut's tracks (`runs/cdr_top_strip_2.rst`).
  Heights between the 20 um steps were not tried.
- Each record queue still needs a second box west of its partition's feed
  corridor, 7 to 13 um wide at 480 um, and those of `u_queue0` and `u_queue2`
  stand over their fail log macros.
- `lclk_out` stands +0.082 ns from its clock's mean register arrival at the
  slow corner, 0.018 ns inside the limit: the clock balance pads it on global
  routes with a lead that two layouts measured, and its smallest pad cell is a
  0.08 ns buffer. The ECO adds no lclk sink and leaves it as it was.
- The queues' lclk leaf buffers, and now the trees below their entry gates,
  stand outside and along the queue fences, where the tree builder places
  them.
- The design review's findings R35 to R42 on the amended floorplan and the
  gated queues, and R43 to R49 on the channel select and its ECO, are answered
  in the specification or left with their reason (`doc/design_review.rst`).
- Release 1.3's software writes 0x01 or 0x03 to `LOG_CTRL`, which deselects
  every channel in release 1.4; every write must carry bits 7:4 (interface
  note, Channel select).
- The select runs cannot present a record in the first lclk cycle after
  `lrst_n` ends (a channel must lock and align first), judge the records queued
  at a deselect with every channel failing by bounds, and run held writes with
  one and four wait states only; the test plan lists these.
- The flat timing counts an enable against a clock gate's clock pin apart from
  the crossings whatever clock launches it. The select registers are the first
  hclk registers that reach lclk gates (the record queues' entry gates); those
  32 pairs read 1.04 ns at the slow corner and are timed by sign-off's gating
  checks, with 6.03 ns of setup slack.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench (Verilator) and the clock-gate cell model for the project's own simulations |
| `eco/` | Release 1.4's change as patches to the frozen RTL and testbench, and the patched design's description for sign-off |
| `model/` | Bit-accurate Python model of loop, aligner and compare |
| `doc/` | Specification (`plan.rst`), interface, loop and alignment sections, top design note, review table, test plan, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage and level, the RC corners shared by both, the scan scripts, the hand-off views, and the release 1.4 ECO on the routed top (`flow/cdr_top_eco/`) |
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
| `make ci` | The test command. Lock, design, bench, coverage and mutant sign-off at both levels; the ECO's patches applied to copies of the RTL and testbench (a patch that does not apply exactly fails), the same sign-off checks on the patched design, and the record queue check on the patched queue with its bad copy; the four-state reset simulation; the loop latency check and its two bad copies; the counter saturation check and the record queue check, each with its bad copy; the partition flow through placement, its floorplan check and the same check on spoiled copies; early sign-off of the placed partition; equivalence of the placed partition with its RTL; early sign-off and floorplan check of the top on views of the placed partition. Ends with `N passed, N failed`. |
| `make signoff` | Both levels from the committed files to GDS, ECO included, then the release 1.4 ECO on the routed top, the sign-off command on each of the three at its release bars, the floorplan checks, the abstract's antenna check, the scan shift simulation through all chains, the flat timing across the hierarchy with its planted-delay check and its run on cut select paths, the four-state reset simulation, the loop latency check, the counter saturation check and the record queue check. About two hours (95 minutes for release 1.4); the layout runs at a pinned 8 threads (`FLOW_THREADS`), sign-off at `SIGNOFF_JOBS`. Sign-off compares its figures with `runs/signoff.csv`, which a run with `--record` of its own writes. Ends with `N passed, N failed`. |
| `make handoff`, `make handoff-check`, `make handoff-check-bad`, `make handoff-reports` | The hand-off views from the results of `make signoff` (the top's from the ECO'd top, the partition's as in release 1.3), their read-back check, the same check on spoiled copies, and the reports delivered with them (below) |
| `make gds-chan`, `make gds-top` | One level to GDS (the top uses the partition's routed views) |
| `make eco-sources`, `make synth-eco`, `make gds-eco`, `make signoff-eco`, `make picture-eco` | Release 1.4: the patched RTL and testbench, their synthesis, the ECO on release 1.3's routed top to GDS, its sign-off (`signoff/cdr_top_eco.toml`) and the strip picture with the ECO's cells marked |
| `make scan-eco`, `make flat-timing-eco`, `make fourstate-eco` | The scan shift simulation, flat timing and four-state reset simulation of the ECO'd top and the patched RTL |
| `make flat-timing`, `make flat-timing-planted`, `make flat-timing-gating-bad` | Flat timing of both levels from their sign-off runs' netlists and parasitics: insertion delay, skew within each clock and between clocks, the forwarded clocks at their pins, and the channel select registers against the record queues' entry gates with the gates' setup and hold slack, at the slow, typical and fast corners, and the inter-clock skew report (`build/flat_timing/skew_report_*.rst`); the planted-delay check of the skew measurement; the slow corner on constraints that cut the select paths, which must fail |
| `make scan-chan`, `make scan-top` | Scan shift simulation of the partition's 4 chains and of the top's 20 chains, with `-bad` targets on spoiled copies |
| `make loop-latency`, `make loop-latency-bad` | Loop latency on the RTL, and on two bad copies: one extra stage in the phase update (fails the one-cycle limit alone) and five registers ahead of the vote sum (fails the 6-cycle limit alone) |
| `make counter-saturation`, `make counter-saturation-bad` | The channel's compare counters driven to saturation on the RTL, and on a copy with one bit of the saturated value inverted |
| `make record-queue`, `make record-queue-bad` | A fail record queue alone with its inputs changed at the falling edge, on the RTL, and on a copy with the entry gates' clock inverted |
| `make record-queue-eco`, `make record-queue-eco-bad` | The same on the patched queue of release 1.4, with its channel selected |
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
release record (`runs/release_3.rst`) holds excerpts of them.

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
