# Hamamelis-CDR

Hamamelis-CDR is a four-channel clock-recovering compare block for a
serial-device tester's pin-channel ASIC, in IHP SG13G2. Each channel takes one
32-bit comparator word per 175 MHz word-clock cycle at four samples per unit
interval, recovers the data at up to 1.4 Gb/s with a second-order digital loop
that tracks 5,000 ppm down-spread SSC, aligns it to the expected pattern and
compares 16 bits per 87.5 MHz loop-clock cycle. The top `cdr_top` holds four
copies of the hardened channel partition `cdr_chan`, the AHB-Lite registers,
the pattern-feed distributor, the clock hub and leaves, and a fail log.

![Routed top level: four partitions along the south edge, the top's logic and the two fail log SRAMs in the north strip](doc/figures/cdr_top_routed.png)

## Status

Both levels are taken from RTL to GDS at full size. The partition `cdr_chan`
is signed off (`SIGNOFF PASS`, run chan-signoff-8 on the layout of commit
1e1085e). The top `cdr_top` is not signed off: its whole run on the layout of
commit 2b1489a, whose ECO stage is the one kept today, ends `SIGNOFF OPEN
cdr_top: 28 passed; open: antenna, electrical` (top-signoff-8, with `--record`),
levels among the passed checks. The open items are two antenna nets and one
slew pin, listed in `signoff/pending`. The RTL is frozen at commit e9fb3d8. The figures below come from those runs; `runs/` has
the table and a record of each run that decided something.

| Target (specification) | Limit | Partition `cdr_chan` | Top `cdr_top` |
|---|---|---|---|
| Setup slack, slow corner, 5% OCV, every mode | >= 0 | +1.306 ns | +0.061 ns |
| Hold slack, every corner | >= 0 | +0.045 ns | +0.002 ns |
| Insertion delay, wclk pin to any sink (flat) | 5.1 ns | 0.96 ns (own) | 4.71 ns |
| Skew within each clock, sink spread (flat, slow) | 0.6 ns | 0.11 ns (sign-off's own) | 0.46, 0.34, 0.21 ns |
| Skew on crossing paths (flat script) | 0.6 ns | | 3.24 ns slow, 1.48 ns fast: open, see below |
| Static IR drop per level | 1.5% | 0.12% | 0.21% |
| DRC, LVS (kit decks, no extra rules) | clean | clean | clean |
| Antennas | none | none | 2 nets at 205 and 208 against 200 (open) |
| Slew, capacitance, fanout | Liberty and SDC | clean | 1 pin at 2.54 ns against 2.507 (open) |
| Throughput (testbench workload) | 16 bits a cycle | 16.0 | 16.0 |
| Line and branch coverage | 90% | 98.9%, 97.2% | 99.1%, 98.0% |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 90.0% | 90.0%, 95.0% |
| Cells at first synthesis | about 16,000 and 13,000 | 15,930 (`ALIGN_OFFSETS` 43) | 18,955 |
| Placed cells, all levels | about 77,000 | 18,837 each | 75,884 in all |
| Utilization at start | 52% | 43.3% (macro-bound outline) | |

What is open:

- The top's two antenna nets and one slew pin above. Four forms of the ECO
  stage were tried; the one kept leaves the fewest misses and meets every
  timing check. `make signoff` therefore ends with the top's step failed.
- The flat timing script reads path skew up to 3.24 ns on crossing paths,
  against 0.6 ns, while every setup and hold check of the flat design is met.
  Its readings inside one partition disagree with the partition's own
  0.12 ns spread, so the script's measurement of the divided clocks is in doubt
  (`runs/flat_timing_1.rst`).
- The partition outline is bound by the macro row on its south edge
  (1,179.36 um), so the start utilization is 43.3%, not 52%.
- The top's first synthesis has about 19,000 cells against the planned 13,000;
  the fail log's record queues hold full 32-bit stamps.
- The scan shift simulation covers the partition's four chains and the top's
  own four. The top's path from `scan_in[15:0]` through its gates to the
  partitions' scan pins and back is covered only by the equivalence and RTL
  checks with `scan_en` low, not by a shift simulation.


## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench (Verilator) and the clock-gate cell model for the project's own simulations |
| `model/` | Bit-accurate Python model of loop, aligner and compare |
| `doc/` | Specification (`plan.rst`), interface, loop and alignment sections, top design note, review table, test plan, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | One Tcl script per layout stage and level, and the scan scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/` | The project's own checks: floorplan, flat timing, cell counts, CI and sign-off drivers |
| `tests/` | Unit harnesses against the model, four-state reset simulation, scan shift simulation |
| `runs/` | Run table (`runs.csv`) and a record of each run that decided something |

## Tools

The installed `signoff` command (1.6d) is the project's sign-off and is
required. The synthesis, layout, four-state simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
The flow also uses OpenROAD and OpenSTA (pictures, flat timing), Yosys and
Verilator (testbench, scan shift simulation), KLayout (GDS merge) and the IHP
SG13G2 kit under `$PDK_ROOT`.

## Building and testing

All results go to `build/`. When working, make it a link to a folder outside
the checkout (`ln -s /var/cache/hamamelis/build build`); CI builds in place.
Every stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command. Lock, design, bench, coverage and mutant sign-off at both levels; the four-state reset simulation; the partition flow through placement, its floorplan check and the same check on a spoiled copy; early sign-off of the placed partition; equivalence of the placed partition with its RTL; early sign-off and floorplan check of the top on views of the placed partition. Ends with `N passed, N failed`. |
| `make signoff` | Both levels from the committed files to GDS, the sign-off command on each, the floorplan checks, the scan shift simulation, the flat timing across the hierarchy and the four-state reset simulation. |
| `make gds-chan`, `make gds-top` | One level to GDS (the top uses the partition's routed views) |
| `make flat-timing` | Flat timing of both levels from their sign-off runs' netlists and parasitics |
| `make fourstate` | Four-state reset simulation |
