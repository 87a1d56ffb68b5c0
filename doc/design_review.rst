Hamamelis-CDR design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (area and pins
against the floorplan, budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards) and kept only faults they could show
with a failing case. A second review covered the plan's feed, reset and compare
behaviour at the ports. Every fix below is written into the specification, the
Hamamelis-CDR interface, or both.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The skew budget had no room for the 5% derates. With the clocks divided at
       the hub, a wclk vote register and the lclk pair-sum register in
       ``u_chan3`` share nothing below the hub, about 2.9 ns on each side, so the
       derates add 0.29 ns to the 0.35 ns planned (0.64 ns against 0.6 ns). A
       top feed slice register to a partition feed register reached 0.75 ns.
     - serious
     - Only wclk is distributed. A leaf of three clock gates beside each
       partition's clock pins makes its wclk, lclk and hclk from enables
       registered again at the leaf, and the top's per-channel logic runs from
       that leaf. The skew split gives 0.2 ns to the derates.
     - Flat timing script at the slow corner with 5% derates and common-path
       removal, reporting skew per clock pair at every crossing endpoint, on the
       first top database with a clock tree.
   * - R2
     - The fail log macros covered the partitions' north pins. The 512x64 macro
       is 784.48 um wide and the pin-free span above ``u_chan1`` was 705.5 um
       (the 685.49 um expected buffer and a 20 um channel), so 79 um of pins lay
       under a macro that blocks Metal1 to Metal4.
     - serious
     - The north pins start at least 820 um from the partition's west edge (830 um
       in the floorplan).
     - Floorplan check in CI, which compares each top macro with its halo against
       every partition pin, and the top's global-route congestion map.
   * - R3
     - Resets were captured in the wrong domain. ``hresetn`` (12.5 ns after
       ``hclk_out``) into a wclk register 5.71 ns later gives -7.2 ns of setup
       slack, and ``lrst_n`` at half an lclk period gives -0.3 ns.
     - serious
     - Each reset is registered at the top in its own domain, and the partitions
       get registered copies in the same domain.
     - Top functional-mode setup from the reset ports in sign-off timing.
       Testbench runs with each reset alone in mid-traffic and an access in the
       first cycle after it ends.
   * - R4
     - The divider counter was held by the domain resets. Then lclk and hclk
       either have no edge during reset, so their flops never reset and
       ``flag_*``, ``feed_ready`` and ``hreadyout`` come out unknown, or they run
       at 175 MHz on ``lclk_out`` and ``hclk_out``. Holding it on the raw lclk
       and hclk resets deadlocks, since their registers stop with the clock.
     - serious
     - A separate ``div_rst_n`` (wclk) clears the counter, and no domain reset
       touches it. The lclk and hclk domains stay in reset for two of their own
       edges after the counter starts.
     - Four-state simulation from unknown through ``div_rst_n`` and the domain
       resets, released together and in every order. It checks the divided
       edges, the shortest ``lclk_out`` and ``hclk_out`` periods, and that no
       control output is unknown after reset.
   * - R5
     - Pin registers on ``scan_en`` and ``test_mode`` broke shift. A stitched
       ``scan_en`` pin flop loads shift data and turns the partition's flops to
       capture. Left out of the chains, it lags the top's by one shift cycle, so
       the two levels capture on different edges.
     - serious
     - ``scan_en`` and ``test_mode`` reach the flops through buffer trees and are
       never registered or stitched.
     - Scan shift simulation of the stitched netlist through every chain (load,
       one capture, unload), and a check that no flop drives ``scan_en``.
   * - R6
     - The elastic buffer overflowed above 16 bits a cycle. At +300 ppm with SSC
       off over a 1.4 Gb/s nominal rate the mean input is 16.0048 bits a cycle,
       and 32 spare bits overflow in about 6,700 lclk cycles.
     - moderate
     - The rate is at most 16 UI per lclk cycle at every instant, the offset
       included. The buffer is sized for the worst profile in that range, SSC off
       included, and overflow above it sets ``OVERFLOW``.
     - Testbench runs at the top of the range with SSC off and with SSC, at least
       50,000 lclk cycles each, with no overflow and no fail, and one run above
       the range that must set ``OVERFLOW``.
   * - R7
     - The alignment search ignored care bits. A pattern with a masked 4-bit
       counter field never aligns, and a masked idle prefix matches at every
       offset, so the search picks the lowest and every later word fails.
     - moderate
     - Each offset's comparison is masked with the care word, and alignment needs
       ``MIN_CARE`` cared bits.
     - Testbench runs with a masked field and with a masked idle prefix, the device
       at bit offset 13. Both align at 13 with no fail.
   * - R8
     - One dead channel stalled the shared feed. Channel 2 never aligns, its
       buffer fills and the one ``feed_ready`` drops. The other three drain their
       16,384 buffered bits in 1,024 lclk cycles and then report false fails.
     - moderate
     - Each channel has an enable and an alignment time-out. A disabled or
       timed-out channel keeps its ready high and discards its slices. The feed
       handshake is now per channel as well (S1, S2).
     - Testbench run with channel 2 held at a constant word for 5,000 lclk
       cycles, in which channels 0, 1 and 3 pass with no underflow or overflow.
   * - R9
     - The TopMetal1 straps missed the partitions' supply pins. With a 75.6 um
       strap pitch and a 1,200 um partition pitch, straps continued from
       ``u_chan0`` miss the other partitions by 66.0, 56.4 and 46.8 um, and
       TopMetal2 is not there to join them.
     - moderate
     - The partition pitch is a whole multiple of the strap pitch. The strap pitch
       is 60 um, so the 1,200 um pitch of the first layouts held 20 of them with
       19.92 um channels, and the 1,140 um pitch of the 1,110 um partition holds
       19 with 30 um channels.
     - Sign-off grid check and ``check_power_grid`` at the top, and the floorplan
       check in CI that the pitch divides evenly.
   * - R10
     - A hold failure was claimed on the comparator inputs at the slow corner,
       taking the 2.6 ns input delay to count from the wclk pin.
     - rejected
     - None to the design. Port budgets count from the mean register arrival, so
       the chip's launching registers are clocked with the block's insertion
       delay, which the integration notes state.
     - Sign-off port budget check at both corners, and the flat timing script's
       hold report on the ``cmp_*`` endpoints.
   * - S1
     - A shared feed starves the faster channel. Channel 0 at 16 bits a cycle
       takes 0.5 expected words a cycle and channel 1 with 5,000 ppm down-spread
       0.49875 on average. With one ready the feed settles at channel 1's rate,
       and channel 0's 512-word buffer drains at 0.00125 words a cycle until it
       starves, about 410,000 lclk cycles (4.7 ms) into a long pattern.
     - serious
     - One ``feed_valid`` and ``feed_ready`` a channel. Each channel accepts its
       own slice at its own rate.
     - Testbench run in which the pattern source holds one channel's
       ``feed_valid`` low for 2,000 lclk cycles and feeds the others at full rate.
       The other channels pass, and the held channel's ready stays high with
       room in its buffer.
   * - S2
     - A searching channel stalls the feed. The search restarts the expected
       stream from bit 0 for every block of offsets, so a searching channel frees
       no words and its buffer fills. With one ready, channels that aligned early
       drain their 512 words in 1,024 lclk cycles and starve, while the search may
       run to ``ALIGN_TIMEOUT`` (65,536 cycles after reset).
     - serious
     - The per-channel handshake of S1. A disabled, timed-out or finished channel
       also keeps its ready high and discards its slices.
     - Testbench run in which channel 2's device sends an idle word for 5,000 lclk
       cycles while searching, then the pattern. Channels 0, 1 and 3 pass with no
       ``STARVE``, and channel 2 aligns afterwards. A second part lets channel 2
       time out and checks that its ready stays high.
   * - S3
     - Ready outputs go stale after ``div_rst_n``. lclk and hclk stop low, so
       ``feed_ready`` and ``hreadyout`` hold whatever they were. At the first edge
       after release a ready left high accepts a slice or an AHB access while the
       logic behind it is still in reset, and the transfer is lost (an AHB read
       is never answered).
     - serious
     - ``div_rst_n`` sets a wclk register that forces ``feed_ready`` and
       ``hreadyout`` low at the outputs. It clears only when the internal reset of
       the port's domain has ended (lclk for ``feed_ready``, hclk for
       ``hreadyout``).
     - The four-state simulation of R4, which also checks that both readies are
       low from the first wclk edge of ``div_rst_n`` until their domain reset
       ends. Testbench run with ``div_rst_n`` in mid-traffic and a transfer in the
       first cycle after each reset ends.
   * - S4
     - The compare against a full fail log. When all four channels fail on every
       half-word, four records a cycle meet a writer that takes one, and each
       queue's throttle drops after about five cycles. A compare that waited for
       ``fail_ready`` would stop while 15 to 17 bits a cycle still arrive, and the
       48-bit elastic buffer overflows within two cycles.
     - serious
     - The compare never waits. A record that finds the throttle low is dropped
       and counted in ``LOST_RECORDS``, and sets ``STATUS.LOST`` and
       ``flag_fail``. The fail counters keep counting, and the log counts what it
       cannot take in ``LOG_LOST``.
     - Testbench run with a wrong pattern on all four channels for at least
       1,000 lclk cycles. ``FAIL_BITS`` matches the reference model exactly, no
       ``OVERFLOW`` is set, records written plus ``LOST_RECORDS`` equal failing
       half-words, and ``LOG_COUNT`` stops at 512 with the rest in ``LOG_LOST``.
   * - S5
     - The end of a pattern cannot be told from a starved feed. Without a length,
       a source that pauses for more than 1,024 lclk cycles empties the expected
       buffer, and the channel either stops (the elastic buffer overflows) or
       calls the pattern done, so a pattern whose later part was never compared
       can pass.
     - serious
     - ``PATTERN_WORDS`` gives the length. Pass comes only after the last bit is
       compared with no fail. An empty buffer when the compare needs a word sets
       ``STARVE``, which is sticky and blocks the pass, and the missing half-words
       count as compared with no fail so that alignment holds.
     - Testbench runs with a feed pause that starves the channel (``STARVE`` and
       ``flag_fail``, no pass, later half-words still compared in place), a
       pattern of ``PATTERN_WORDS`` words that passes exactly after its last
       half-word, and ``PATTERN_WORDS`` of zero, which never ends.
   * - S6
     - A domain reset meets an outstanding memory read. ``lrst_n`` asserted while
       a fail log or ``CAP_DATA`` read waits for the lclk side clears the request,
       the answer never comes, and ``hreadyout`` stays low for good. ``hresetn``
       during such a read clears the hclk side, and the lclk side's late answer is
       taken by the next read.
     - serious
     - ``lrst_n`` ends an outstanding or new fail log or ``CAP_DATA`` read with an
       ERROR response. ``hresetn`` cancels the lclk-side request, and a stale
       answer is never delivered.
     - Testbench runs that assert ``lrst_n`` in the cycle after a fail log read and
       after a ``CAP_DATA`` read are accepted (ERROR), read during ``lrst_n``
       (ERROR), and assert ``hresetn`` in mid-read and then read another record in
       the first cycle after it ends (its own data).
   * - S7
     - The forcing register of S3 launches in wclk into outputs timed against the
       forwarded clocks. A wclk launch is followed by an ``hclk_out`` edge
       5.71 ns later, against an output delay of 12.5 ns, so the path from the
       register to ``hreadyout`` misses setup by about 6.8 ns before any cell
       delay. The same path to ``feed_ready`` has 5.71 - 5.1 - 0.17 = 0.44 ns for
       the register, the gate and the output buffer, which is likely short.
     - serious
     - The forcing register sets while the divided clocks stop and clears only in
       a wclk cycle that ends with an edge of the port's own clock. The release
       path therefore gets four wclk cycles to ``hreadyout`` and two to
       ``feed_ready``, as two multicycle paths in the top's functional
       constraints, each resting on an RTL assertion in ``top_resets``
       (``release_at_hclk_edge``, ``release_at_lclk_edge``) that the testbench
       runs check on every release.
     - Top functional-mode setup on ``hreadyout`` and ``feed_ready`` in sign-off
       timing and in the flat timing script. The assertions in every testbench
       run that releases ``div_rst_n``.
   * - S8
     - The scan flop's data-in checks carry no condition in the kit's Liberty,
       so functional timing with ``scan_en`` held low still timed ``scan_in`` to
       the first flop of each chain and the last flop to ``scan_out``. At the top
       ``scan_in[12]`` to ``u_chan3`` missed setup by 3.45 ns against half a wclk
       period over about 4 mm.
     - moderate
     - An AND gate with ``scan_en`` after every ``scan_in`` port and before every
       ``scan_out`` port at both levels, added by the stitch. With ``scan_en`` low
       the paths are constant, and ``scan_out`` reads 0.
     - Timing of the stitched partition in both modes (no scan port path in
       ``func``, all of them in ``shift``), the scan shift simulation (which also
       checks ``scan_out`` at 0 with ``scan_en`` low) and the flat timing script.

Amended partition floorplan
---------------------------

The first layouts showed that the planned partition floorplan could not reach
52% start utilization: two macros and the comparator pins on the south edge bound
the side at 1,179.36 um (43.3%). The amended floorplan puts the care buffer under
the expected buffer on the west side, the capture buffer to the east and the
comparator pins on the south edge east of the care buffer, in a square of at most
1,110 um. It was reviewed in the same way, by a reviewer who had only the
requirements and the amended plan, with the measured cell and macro sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - To face its pins west, the capture buffer would be turned to R270. Its
       Metal4 supply pins would then run horizontally, parallel to every Metal5
       strap, with no crossing and no via site, so its supplies stay
       unconnected. Unturned with its halo it is 440.64 um wide, more than the
       column east of the western macros' halos.
     - serious
     - The capture buffer stays R0 or MX and stands at the east end of the band
       between the two western macros, within the band's height, with its pin
       edge facing the logic. It stands halfway up the band, MX
       (chan-place-7).
     - The floorplan check's macro orientation and band items, the grid check at
       the floorplan, and sign-off's grid and LVS checks.
   * - R12
     - The 43.3% of the first layout was read on the netlist before the scan
       swap. At 1,110 um the same reading gives 48.9%, three points short, while
       the count with the scan flops gives 51.7%.
     - moderate
     - Utilization is read from the netlist that placement starts from, after
       the scan swap at the floorplan.
     - The floorplan check's start utilization item on the placement's input
       database, 51.9% within one point of 52%, which fails at 45.9% on a copy
       with the 1,179.36 um outline.

Top floorplan for a global route without overflow
-------------------------------------------------

The top of release 1.0 routed globally with 18,065 tracks over capacity. The
amended floorplan grows the north strip from 320 to 480 um, lowers the feed
slice fences to 100 um, keeps a band of 60 um without rows north of the fail log
macros, moves the AHB fence to the north edge, and places at a density of 0.45
(runs/cdr_top_congestion_1.rst). It was reviewed in the same way, by a reviewer
who had only the requirements and the amended plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - The feed fences are sized to the slice's 200 registers (12,700 um2). The
       whole slice with its logic is about 16,300 um2, 56% of the fence, above
       the placement density, so the plan's "each feed skid stage is fenced in"
       cannot hold for the whole slice. The partition's clock leaf stands inside
       the fence's span without being a member.
     - moderate
     - The fence holds the slice's registers and the clock padding cells; their
       logic is placed by timing next to them. The plan says so. The leaf cells
       are placed fixed by the floorplan script at the partition's clock pins,
       so the fence does not move them.
     - Sign-off's placement check and the flat timing's skew items.
   * - R14
     - The floorplan check holds none of the new settings: the band without
       rows, the density and the layer adjustments. Global route also passed
       with overflow as long as free tracks remained, and a clean route left an
       older congestion report in place.
     - moderate
     - The floorplan check holds the band north of each macro (it fails with
       rows inside). Any global-route overflow now stops the stage through the
       log check, and the stage removes the old report first. Density and
       layer adjustments are flow settings with their reasons in the
       configuration, not floorplan targets.
     - ``make check-floorplan-top``, and every layout stage's log check.
   * - R15
     - At 0.45 the writer and the four queues need about 756,000 um2 of rows, so
       they spread over about 3.8 mm of the strip, not only round the writer, and
       the queue of ``u_chan3`` stands about 2.1 mm from its pins. The plan's
       reason for the fail record budget ("a few hundred micrometres") is
       wrong, although at 0.3 to 0.4 ns/mm the path still closes.
     - minor
     - The plan states the spread and the real distance. The 6.86 ns budget
       holds.
     - Sign-off's port budget items in ``func``.
   * - R16
     - The plan's insertion delay derivation keeps the old hub position and a
       1,800 um leg, against 1,710 um on the 1,140 um pitch. Recomputed on the
       new floorplan the trunk and leg give about 4.1 ns with the late derate,
       against 5.1 ns.
     - minor
     - The figures are taken from the floorplan; the limit holds.
     - Flat timing's insertion delay item.
   * - R17
     - The AHB fence has a height of 50 um but no width in the plan, so its
       fill cannot be checked.
     - minor
     - The fence spans from 820 um east of ``u_chan3``'s west edge to the core's
       east edge (320 um, 206 cells); the plan gives the width.
     - Sign-off's placement check.
   * - R18
     - Some floorplan figures do not check exactly: the gap from the macro halo
       to the partition pins, the stack of rows north of the band (198.58 um,
       not whole rows), and the fail log macros' x origin 0.40 um off the
       0.48 um track grid.
     - minor
     - The text is corrected where it is wrong. Routing and DRC are clean with
       the macros where they stand, so they are not moved.
     - Sign-off's routing and DRC checks.
   * - R19
     - The 480 um strip was found with the partition's layer adjustments; no
       smaller strip was tried with the final band, density and adjustments, so
       the height is a choice, not a derived minimum. Each 40 um costs 2.5% of
       the die.
     - minor
     - None in this release: the top's outline has no area target. The plan
       states the height as chosen.
     - runs/cdr_top_congestion_1.rst
   * - R20
     - The integration notes still showed the release 1.0 die and clock
       insertion delays.
     - minor
     - The notes are written again from the release 1.1 layouts.
     - The hand-off reports of release 1.1.
   * - R21
     - The plan's clocking section says there are no multicycle paths, while
       its modes section relies on the two functional multicycle paths to
       ``feed_ready`` and ``hreadyout`` (S7).
     - minor
     - The clocking section names them and their assertions.
     - The ready-release assertions in ``top_resets`` (S7).

The review also recomputed these on the amended floorplan and found no fault:
the strip stack and areas, the macros' halos and read paths, the channels, the
pin counts on every edge, the north and east port budgets, the longest strip
nets (``div_rst_n`` is the tightest, at about 1 ns of slack), the skew split, and
the power grid and IR drop of the taller strip.

Top floorplan with the record queues at their partitions
---------------------------------------------------------

Release 1.2 keeps each record queue whole through synthesis, fences it over
its own partition's fail record pins, keeps a corridor of free rows for each
feed slice, moves the AHB fence east of ``u_chan3``'s corridor, thins the supply
via stacks under the straps and derives the strip's height from the wires that
pass the fail log macros (runs/cdr_top_strip_1.rst). It was reviewed by a
reviewer who had only the requirements and the amended plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R22
     - The rule D / T <= 0.67 passes 460 um (911 / 1,379 = 0.66), which left a
       track over, and its 470 um takes D from the 480 um run. D moves by a few
       percent between runs, as much as the margin, and the last tracks lay at
       the column of ``u_queue1``, a cut that T(h) does not count. Global route
       alone does not show growth from the tree, hold repair and detailed
       routing.
     - major
     - The plan calls 480 um the first trial height that passed, says that the
       rule places the height only to within a trial step, and takes the
       whole layout at 480 um as its confirmation. More placement seeds were
       not run.
     - The release's detailed route and the router's final check, sign-off's
       routing, DRC and IR drop items.
   * - R23
     - The queue of ``u_chan1`` does not fit its column below 587 um, so its
       second box over ``u_log_low`` and the wires between box and column make
       the worst cut (940 against 370 nets at x = 1,600 um). Shrinking the queue
       (gated entries instead of hold selects, narrower stamps) would need an
       RTL change.
     - moderate
     - None in release 1.2: the RTL is frozen, and the queue's area is set by
       its 832 entry bits. The plan names these wires among those that hold
       the strip. Release 1.3 gates the entries (commit 8a0dd54), which cut a
       queue from 77,640 to 61,287 um2 after scan replacement (R41).
     - runs/cdr_top_strip_1.rst, runs/cdr_top_strip_2.rst
   * - R24
     - The plan gave the second box of ``u_queue1`` alone. ``u_queue3``'s
       column stops at the AHB fence and lacks more than the others.
     - moderate
     - The plan gives all four fences at the 480 um strip. ``u_queue3``'s second
       box stands west of its corridor, over rows without a macro.
     - The floorplan check's record queue item and its spoiled copy.
   * - R25
     - From the plan's average pin pitch, the corridor's end at 882.16 um would
       leave about 20 feed pins, the clock pins and the flag pins under the
       queue column, and the fail record pins would start at 916 um.
     - moderate
     - The pins are grouped, not evenly spread. The plan now gives each group's
       span from the abstract (feed pins 830.9 to 872.2 um, flag pins 948.0 to
       957.6 um among the fail record pins), which the floorplan script reads.
     - The floorplan check's pin items.
   * - R26
     - "A via stack at every second strap" can be read as stacks on one net
       only, and thinning the stacks in the densest rows is not held to the IR
       limit.
     - moderate
     - The plan says every second strap of each net, alternating from rail to
       rail, so every rail meets a stack of each net at least every 120 um. The
       release's sign-off IR drop holds it.
     - Sign-off's grid, LVS and IR drop items.
   * - R27
     - Nothing in CI catches a queue fence that matches no cells, a fence over
       the corridor, or a change of D / T.
     - moderate
     - The floorplan check holds each queue's fence over its own partition's
       fail record pins and within its span, and fails a copy with the fence
       of ``u_queue1`` moved over ``u_chan2``. The floorplan log gives each
       fence's cell count. D / T is a planning figure, given for each run in the
       run record.
     - ``make check-floorplan-top``, ``make check-floorplan-top-bad-queue``.
   * - R28
     - The cell counts of the plan's unit table add to 19,021, against 19,023
       planned and 19,037 at the first synthesis.
     - minor
     - None: the table is that of the first synthesis and is kept as a record.
       The current count, 19,076, is given where the queues are kept whole.
     - The synthesis report.
   * - R29
     - The queue fence is sized at 0.75 for the queue's cells alone, and the
       cells that join it bring it near 0.8.
     - minor
     - The plan says so. Placement, legalisation and routing of the fences
       passed at 480 um.
     - Sign-off's placement check.
   * - R30
     - "Within about 0.5 mm" of the fail record pins is optimistic: the far
       corner of ``u_queue1``'s second box is about 0.7 mm away.
     - minor
     - The plan says 0.7 mm. At 0.3 to 0.4 ns a millimetre the fail record
       budget of 6.86 ns holds.
     - Sign-off's port budget items in ``func``.
   * - R31
     - The AHB fence's south edge (y = 1,554.54 um) and the feed fence's are off
       the row grid, the hub's y lies in the band without rows, and the leaf
       cells stand at the feed fence's edge.
     - minor
     - None: the legaliser places cells on rows inside a fence whatever its
       edge, the floorplan script snaps the hub and leaf cells to the first
       rows at their points, and the leaf cells are fixed outside every fence.
     - Sign-off's placement check.
   * - R32
     - The plan listed the register data of ``u_chan1`` among the wires over
       ``u_log_low``, whose register pins lie east of the macro.
     - minor
     - The list names ``u_chan0``'s register data only.
     - runs/cdr_top_strip_1.rst
   * - R33
     - The top's four chains are about twice as long as the partition's and
       set the shift time.
     - minor
     - None: the shift mode's 25 MHz clock is met with margin.
     - Sign-off's slack items in ``shift``.
   * - R34
     - The choice between 460 and 480 um turns on one track in one run.
     - minor
     - As R22. Other placement seeds were not run.
     - runs/cdr_top_strip_1.rst

The review also recomputed these on the amended plan and found no fault: the
outline and the partitions' origins, the macros' positions and halos, the
strip stack, T(h) at every height and the D / T ratios of the table, the queue
column's area and the height at which it holds the queue, the fences' areas and
fills, the clock hub's position and the H-tree legs, the strip's share of the
die, the pin counts on every edge, the unit counts of registers and cells, and
the cost of the fail record path.

Review of release 1.3's floorplan and gated record queues
----------------------------------------------------------

Release 1.3 writes each record queue entry through a clock gate, places the fail
log macros over ``u_chan0`` and ``u_chan2``, keeps rows west of each feed fence
empty, moves the AHB fence west of ``u_chan3``'s corridor and derives the strip
again (runs/cdr_top_strip_2.rst). The amended plan was reviewed by a reviewer
who had only the requirements and the plan, at a strip of 440 um, before the
trials with the ``scan_en`` netlist moved the strip back to 480 um.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R35
     - The registers behind an entry gate arrive a gate and a small tree after
       their leaf's other registers, and the skew budget, already spent to
       0.58 ns on the top-to-partition row, has no share for it. Balanced
       instead, the gate's clock pin arrives early and its enable pin is
       paired with ``fail_valid`` and the pointers, which the flat timing held
       to the limit only for leaf gates.
     - moderate
     - Each queue's entry gates hang on a head buffer of their own, and the
       clock balance pads every other group up to the latest, so the entries
       are one more group. The flat timing's gate class covers every clock
       gate, and the plan says so.
     - Flat timing (skew within lclk and between clocks, gate pairs apart).
   * - R36
     - With ``test_mode`` on the entry gates' test enable, every entry loads in
       a capture cycle, so the write decode (``push`` and the pointer) can
       never be observed in test.
     - minor
     - The entry gates take ``scan_en`` (commit 78ff7a7); the leaves keep
       ``test_mode``.
     - Testbench and mutant check of the top, the scan stitch's own check of
       the test pins, the scan shift simulation.
   * - R37
     - The wclk trunk climbs about 1.4 mm from the pin to the first row north of
       the band with no row for a buffer, longer than the plan's repeated-wire
       figure assumes.
     - moderate
     - None to the layout: the climb was as long in release 1.2, with the hub
       north of the band then too. It is one wire driven by a
       ``sg13g2_buf_16`` at twice the width and spacing, and the plan says so.
     - Sign-off's slew items and the flat timing's insertion delay.
   * - R38
     - T(h) elsewhere leaves out the strip's Metal5 straps; at 420 um the cut
       stands above two thirds; D moves with the height; and the rule is not
       sufficient, since a 480 um run at 0.60 ended six tracks over. Two
       placements understate the scatter.
     - moderate
     - The strip's grid has no Metal5 outside the macros, so T(h) stands. The
       rule is called necessary, not sufficient, and the trials decide. With
       up to four placements a height, 440 and 460 um routed in only some of
       them, so the strip stays at 480 um, which routed in all four.
     - runs/cdr_top_strip_2.rst (top-grt-90 to top-grt-110).
   * - R39
     - Moving the AHB fence west of the corridor saves fewer crossings than
       the plan said, because ``u_chan3``'s register pins lie east of the
       corridor: about 168 nets cross it instead of 184.
     - minor
     - Measured on the placed layouts: the nets that span the corridor's middle
       fell from 968 to 680 at 480 um and from 871 to 648 at 440 um, and the
       last tracks at its east edge went. The plan gives these counts and
       names the register bus.
     - runs/cdr_top_strip_2.rst.
   * - R40
     - The fences are drawn from the feed fence's and the band's edges, off the
       row grid, so a queue fence holds its cells at 0.76 rather than 0.75, and
       the AHB fence at 0.63. The area paragraph counts 414,450 um2 for the
       macros, not 447,428 um2.
     - minor
     - The plan gives the fills on the row grid. The area figure counts the
       macros' side halos and bands; the south halo runs under the whole
       strip and is counted once with the core margin.
     - Sign-off's placement check; ``scripts/strip_area.py``.
   * - R41
     - Every queue still needs a second box, and those of ``u_queue0`` and
       ``u_queue2`` stand over their macros, so the reason for R23 remains.
     - minor
     - At 480 um the boxes are 7 to 13 um wide; the plan and the record say
       that they remain.
     - runs/cdr_top_strip_2.rst.
   * - R42
     - The IR-drop shares of 18 mV are taken at 1.2 V, but the targets hold at
       the slow corner's 1.08 V, where 1.5% is 16.2 mV.
     - minor
     - The plan gives 16.2 mV at 1.08 V; the drops measured are a small part
       of either.
     - Sign-off's IR items at both levels.

The review also recomputed these and found no fault: the strip stack at 440 um,
T(h) over a macro and elsewhere at every height and the D / T ratios, the
macros' halos against the partitions' pins, the fences' and boxes' positions and
areas without overlap, the hub, the fail log leaf and the H-tree legs, the strap
pitch, the queue's registers and area after scan replacement, the entry gates'
enable timing, push and take in one cycle, reset and a push into a full queue,
and the fail log read path with the writer over ``u_chan1``.

Review of release 1.4's channel select
--------------------------------------

Release 1.4 adds a select bit a channel to ``LOG_CTRL`` as a functional ECO on
the routed top of release 1.3. The specification change (Channel select in the
Hamamelis-CDR interface) and the ECO's physical plan (Release 1.4 in the
Hamamelis-CDR specification) were reviewed before the patch was written, by a
reviewer who had only the requirements, the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R43
     - All four channels fail on every half-word and queue 0 is full. After a
       write that deselects channel 0 the queue still holds eight records and
       drains one every four cycles, so ``fail_ready`` stays low for about 13
       more cycles and the partition drops and counts about 15 records. The
       draft said a deselected queue never throttles its partition.
     - moderate
     - The specification now says that a queue holding records throttles its
       partition until it has four free entries again, and never after that.
     - Patched testbench, the select run with every channel failing
       (``LOST_RECORDS`` and the log against the model).
   * - R44
     - The governed cycle rests on ``TIMESTAMP``, which the draft tied to no
       port edge, and the fail log section stamped a record when it entered its
       queue, one cycle later than the new section. A select that is one cycle
       late gives the same log as a ``TIMESTAMP`` that starts one cycle early.
     - moderate
     - ``TIMESTAMP`` is k in the cycle that begins at the (k + 1)th
       ``lclk_out`` edge after the first one that samples ``lrst_n`` high, a
       read returns the value of the cycle that ends one hclk cycle before its
       data phase ends, and both sections stamp a record with the value of the
       cycle in which it is presented.
     - Patched testbench: a record presented in exactly the first governed
       cycle and in the cycle before, checked by its stamp.
   * - R45
     - Release 1.3's software clears the log by writing 0x03, which now
       deselects every channel, so the log stays empty with no sign why. The
       locked testbench reads ``LOG_CTRL`` after reset as 0x01 and writes 0x01
       and 0x03.
     - moderate
     - The change asks for read-write bits reset to 1, so a write without them
       deselects. The specification says that every write must carry the
       select bits (0xF3 to clear with every channel logged), and the
       testbench patch carries them in its writes and reads 0xF1 after reset.
       The locked testbench is left as it is.
     - Patched testbench, reset value and every run that writes ``LOG_CTRL``.
   * - R46
     - The cell bounds came from no count, fill put back beside a new cell adds
       cells that the bound did not hold, and the new scan hops had no hold
       allowance although the fanout limit spreads the registers over two leaf
       nets.
     - moderate
     - Each row of the plan's table is now counted from the gates of the
       patch (49 cells), with allowances for delay cells on the 4 select nets
       and 5 scan hops and for one diode a new wire segment (78 at most).
       Sign-off's frozen figures leave fill out. The ECO reads hold on every
       path through a new net or into a new register.
     - The ECO run's change report and sign-off's frozen figures and goals.
   * - R47
     - The budget's sum was 8.1 ns for 8.49, the skew term does not bound the
       entry gates, whose clocks arrive early, and the net to ``u_queue3`` is
       0.2 to 0.5 mm, not 0.6.
     - minor
     - The plan's sums and lengths are corrected, and the ECO reports the
       measured slack at every endpoint of the select nets, gates included.
     - The ECO run's select path report and sign-off's slack items.
   * - R48
     - ``hresetn`` sets the bits at H2, and the partitions disable their
       channels later, so a deselected channel that is failing gets records
       into the log after the reset, and the draft did not say so.
     - minor
     - The specification says that records presented from H2 on are logged
       whatever the bit was. How many a channel presents before it stops is
       the partition's own timing, which the testbench reads from the stamps.
     - Patched testbench, ``hresetn`` alone in mid-traffic with a channel
       deselected.
   * - R49
     - The held write's row named an internal state that the access timing
       rules do not define, so a held write that those rules leave untimed had
       no governed cycle.
     - minor
     - The rule is keyed on what the port shows: the slave takes the value at
       the edge that ends the write's last wait state, or at the end of the
       data phase for a write without wait states.
     - Patched testbench, a held ``LOG_CTRL`` write behind a fail log read.

The review also recomputed these and found no fault: the first governed cycle
of a zero-wait and of a held write, the order of back-to-back writes, a write
in the first cycle after ``hresetn``, the bits after each domain reset, the
counts of dropped records, the OR into the ``hrdata[7:4]`` D pins, the repeater
count at 800 um, the leaf nets' room for four more sinks, the select
register's drive, the chain position without a lockup latch, the room in the
AHB fence and the ``lclk_out`` margin, which the ECO does not touch.

Review of release 1.5's spare cells
-----------------------------------

Release 1.5 adds spare cells to both levels for a later metal-only change
(Spare cells in the Hamamelis-CDR specification). The spare plan was reviewed
before the flow changed, by a reviewer who had only the requirements, the plan
and its spare section, and who recomputed the reach, the group areas, the tie
fanout and the sizing case from the kit's Liberty and LEF files.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R50
     - The reach was costed from the wires' load on the drivers alone. With
       the slower edges at the spare and at the next gate, a ``nor2_1`` spare
       at 175 um adds 0.79 ns (0.92 ns with the spare's own delay) against a
       budget of 0.571 ns, and a ``nor4_1`` at 350 um adds 2.1 ns.
     - major
     - The cost is now the path's delay with the spare at a distance less its
       delay beside the logic, taken for every spare kind. The budget is 15%
       of the fastest clock of the logic that a group serves (0.857 ns in the
       partition, 1.714 ns at the top, 3.43 ns in the AHB fence), which every
       kind meets at 175 um and 350 um, and the partition's least slack of
       0.93 ns holds it. The grid is unchanged.
     - Specification, Reach table
   * - R51
     - Release 1.4's plan allowed up to 18 delay cells and 11 antenna diodes,
       and no group held either, so a change of that kind could not sign off
       in metal alone.
     - major
     - Every group holds a ``dlygate4sd3_1`` (register groups two). Antenna
       faults on new wires are mended by layer jumps. Release 1.4's ECO used
       neither.
     - Spare check on both levels (delay cells counted)
   * - R52
     - The CI check would see no spare if it ran before the spare stage, and
       CI never placed the top, where the fences are, so the spoiled copy with
       one fence's group removed could not be built. The strip's group count
       was only approximate.
     - major
     - CI's partition placement runs the whole placement stage, spares
       included, and CI now places the top on the placed partition's views.
       The flow's settings give the exact group counts (36 in the partition,
       23 in the strip), which the check holds.
     - ``check-spares-chan``, ``check-spares-top`` and their spoiled copies in
       CI
   * - R53
     - The spare stage inside placement moves every cell, so ``make`` no longer
       rebuilds release 1.3's database, on which release 1.4's ECO started, and
       the chip built from release 1.3 has no spares.
     - major
     - No fix: release 1.5 is a respin with a new mask set. Release 1.4's
       change is folded into the RTL, its ECO leaves the build, and releases
       1.3 and 1.4 build from their own commits.
     - Release 1.5 build from a clean checkout
   * - R54
     - The clock rule could join a spare flop to a leaf behind a queue's entry
       gate (832 of 844 registers of a queue fence are), the fallback buffer
       changed the frozen tree, and no limit bounded the new clock wire or the
       load on other nets.
     - minor
     - A spare flop takes a leaf of the free-running clock over at most 100 um
       of new wire. A fallback ``buf_4`` leaf is excepted by name in the
       change's sign-off. Every net that gains a load keeps the fanout limit
       of eight, or takes a spare ``buf_4``.
     - Specification, Metal-only use
   * - R55
     - Renaming a used spare flop to the RTL's register name would read as a
       cell removed and one added in the change's frozen check.
     - minor
     - A used spare keeps its ``spare_*`` name. Sign-off's equivalence check
       matches renamed registers by their logic.
     - Specification, Metal-only use
   * - R56
     - The top also has ``wclk`` logic (the reset copies, the forcing
       registers and the leaves' enables), where a change at 350 um costs up
       to 1.52 ns against a ``wclk`` budget of 0.857 ns.
     - minor
     - Such a change drives its long wire from the group's ``buf_4``, which
       costs 0.75 ns at 350 um.
     - Specification, Reach
   * - R57
     - Unused spares could trip the unclocked-register, chain and equivalence
       checks: their flops have a tied clock and join no chain.
     - minor
     - The sign-off runs of both levels with spares show which checks see
       them. The scan shift simulation reads the chains that the flow wrote,
       which hold no spare.
     - Sign-off of both levels with spares (release 1.5 runs)
   * - R58
     - The strip repeaters' spacing was given as 700 um between rows, where
       the rows are 229 um apart and the groups of a row 700 um, and detours to
       a repeater were not costed.
     - minor
     - The text gives the grid and a detour of up to 700 um a repeater, about
       0.28 ns a step.
     - Specification, Sizing cases

The review also recomputed these and found no fault: the group areas, the
top's totals, the partition's start utilization with spares, the tie fanout of
every group and the mapping of release 1.4's 26 gates onto the two register
groups.

Found sound
-----------

The first review also recomputed these and found no fault: the loop latency
(about three lclk cycles against six), the SRAM read paths (6.6 ns clock-to-output
in an 11.43 ns period, and a 0.4 ns minimum pulse against a 2.86 ns high time),
the south pin gap, the outline sizes, the port budgets against the forwarded
clocks, the insertion delay budget and the IR-drop split.

What covers each finding
------------------------

The state below is that of the commit which last changed this table. The
testbench runs are those of the test plan, and each passed on the RTL of that
commit in Verilator.

.. list-table::
   :header-rows: 1

   * - Covering test or run
     - Rows
     - State
   * - Testbench runs ``resets`` (R3, S3, S6), ``range`` (R6), ``align`` and
       ``offsets`` (R7), ``dead`` (R8, S1, S2), ``ssc`` (S1), ``burst`` (S4),
       ``pattern`` (S5), ``fails`` (S6)
     - R3, R6, R7, R8, S1 to S6
     - all ten runs pass
   * - Four-state simulation through the resets (``make fourstate``)
     - R4, S3
     - all 27 cases pass; it failed on five broken copies of the RTL
   * - Ready-release assertions in ``top_resets``
     - S7
     - hold in every testbench run; one fired on a broken release
   * - Scan shift simulation and the stitch's own checks
     - R5, S8
     - pass on the stitched partition and through all 20 chains of the
       stitched top with the partitions' netlists in place; fail on copies with
       two scan inputs swapped, in the partition alone and in ``u_chan2``
   * - Floorplan checks of both levels
     - R2, R9, R11, R12
     - pass on both placed levels, and fail on spoiled copies; the partition's
       start utilization is 51.9% on the 1,110 um outline
   * - Flat timing script
     - R1, R10, S7, S8
     - run on both routed levels (release-2): insertion delay 4.44 ns, every
       setup and hold check met at both corners, ``cmp_*`` hold +0.114 ns at the
       fast corner (R10); skew between clocks at the crossing endpoints 0.457 ns
       at the slow corner and 0.211 ns at the fast one, measured from the
       registers' clock latencies with the 5% derates (R1), and a planted delay
       moves it exactly
   * - Sign-off timing, port budgets and grid check
     - R1, R3, R9, R10, S7
     - both levels' whole runs meet every slack, clock, port-skew, grid and IR
       item, and both sign off (release-2)
   * - Floorplan check of the top with the record queue item, and its spoiled
       copy with the fence of ``u_queue1`` over ``u_chan2``
     - R24, R27
     - passes on the release 1.2 floorplan and fails the spoiled copy on that
       item alone
   * - Layout and sign-off of the release 1.2 top (top-route-16, top-signoff-21)
     - R22, R26, R29, R30, R31, R33
     - both global routes of the 480 um strip end without overflow, the
       router's final check has no violation, and sign-off passes routing, DRC,
       LVS, grid, placement, every slack and port budget item, and IR drop
       (0.216% on the worst rail)
   * - Run record Strip height of the top
     - R23, R25, R28, R32, R34
     - gives the trials, the nets that hold the strip and what was not tried
   * - Run record Strip height of the top, second attempt, with the trials
       top-grt-72 to top-grt-114
     - R38, R39, R40, R41
     - 480 um routed clean in four placements of four, 460 and 440 um in two
       of three and two of four; the corridor's spanning nets fell from 968 to
       680; every queue's second box is 7 to 13 um wide at 480 um
   * - Sign-off of the release 1.3 top (top-signoff-27, top-signoff-28)
     - R36, R37, R40, R42
     - bench, mutants (93.3% and 100%, three more proved equivalent),
       placement, slew, IR drop (0.216% on the worst rail) and every slack item
       pass; the scan stitch's check finds ``scan_en`` on all 32 entry gates
   * - Flat timing of release 1.3 (flat-timing-14, flat-timing-15)
     - R35, R37
     - insertion delay 4.075 ns (an entry register), skew within lclk 0.420 ns
       and between clocks 0.372 ns at the slow corner, the forwarded clocks
       within 0.082 ns of their means at every corner
   * - Patched testbench runs ``select`` and ``select_resets`` (release 1.4),
       on the patched RTL and both netlists (select-signoff-2)
     - R43, R44, R45, R48, R49
     - pass; every stamp at the edges of the deselected windows checked for
       writes without and with wait states; ``LOST_RECORDS`` grew by 14 to 18
       after a deselect with every channel failing and then held; a planted
       wrong expectation failed on exactly the six boundary stamps
   * - ECO stage and sign-off of the ECO'd top (select-eco-1, select-signoff-2)
     - R46, R47
     - 49 cells added against the bound of 78, none removed or moved; no new
       path under the hold guard; select nets 1.78 ns at most against 3 ns,
       least setup slack 6.03 ns at an entry gate, least hold slack 0.454 ns
       on the select paths; frozen, equivalence and goals pass
   * - Spare check of both placed levels and its spoiled copies
       (``check-spares-chan``, ``check-spares-top`` and their bad targets)
     - R51, R52
     - pass on release 1.5's placements, delay cells counted: 396 cells in 36
       groups with the farthest function cell 160.8 um from a group (reach
       175 um), 517 in 33 groups at the top with 300.8 um (reach 350 um); the
       copies without ``core20`` and without ``feed1`` fail
   * - Specification, Spare cells (Reach, Sizing cases, Metal-only use)
     - R50, R54, R55, R56, R58
     - derived in the specification; no metal-only change has been laid out
       on release 1.5, so these rest on the derivation alone
   * - Sign-off of both levels of release 1.5 with their spares
       (chan-signoff-16, top-signoff-32)
     - R53, R57
     - every check of both levels passes with the spares placed, and no
       check's notes name a spare; the scan shift simulation passes through
       all chains of both levels, which hold no spare

Review of release 1.6's metal-only change
-----------------------------------------

Release 1.6 keeps the channel select on a ``LOG_CTRL`` write with bits 7:4 all
zero, as a metal-only change on release 1.5's spares (Release 1.6 in the
Hamamelis-CDR specification). The ECO plan was reviewed before the routing
script was written, by a reviewer who had only the requirements, the
specification's Spare cells section and the plan, and who derived each select
bit's next state from the plan's equations and the kit's Liberty functions for
no write, a zero write, a select write and reset. It found the logic correct.
The findings below are on what the plan left unstated or unchecked.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R59
     - The plan had no exception in its frozen table, while the Spare cells
       section said that a change excepts the spares it uses.
     - major
     - The frozen check compares cells, places, the clock tree and the held
       layers, not a spare's connections, and passed with no exception. The
       Spare cells section now asks for an exception only where a spare joins
       the clock tree.
     - Sign-off's frozen check of the ECO'd top
   * - R60
     - The claim that the rerouted nets used no layer above Metal3 had no
       check. A load net with a Metal4 wire would lose it when routed again.
     - major
     - The ECO stage reads every wire of each net that it routes again and
       stops on one above Metal3. None of the five had one.
     - ECO stage; ``check-eco-def``; sign-off's frozen layers
   * - R61
     - Metal fill on the lower layers would meet the new wires, and fill run
       again would change the upper layers.
     - minor
     - The top has no metal fill, only filler cells, and the frozen check
       compares fill shapes on the held layers too.
     - Sign-off's frozen check
   * - R62
     - A layer jump, the Spare cells section's cure for an antenna fault on a
       new wire, is not open when Via3 and above are held. The data nets reach
       their buffers' drains only through Metal4 and Metal5.
     - major
     - The antenna check runs on the whole spliced top in the ECO stage, and
       sign-off's antenna check on the final layout. Both found no violation.
       The Spare cells section now names the cures that keep to the lower
       masks (an anchor on a smaller island, a spare ``buf_4`` in front).
     - ECO stage antenna check; sign-off's antenna check
   * - R63
     - The data nets' fanout was not stated, and a ninth load would break the
       kit's limit.
     - minor
     - The stage prints each data net's loads and stops above eight. Each has
       four after the change.
     - ECO stage log
   * - R64
     - The stage's structure check covered A2 and the load pair only, and the
       plan named the other users of the load pair two ways.
     - minor
     - The stage now also requires B2 to be the register's own Q and C1 the
       inverted hclk reset, and prints the load pair's loads before and after.
       Only the eight A1 and B1 pins move. The plan names the users as the
       ``log_enable`` gate and one more gate of the write.
     - ECO stage log; sign-off's equivalence check against the patched RTL
   * - R65
     - Select 0000 can no longer be written, and coverage and older tests
       that write it must change.
     - minor
     - The interface states it, with the way to stop logging (bit 0). Only
       32-bit writes are served, so bits 7:4 are always those of ``hwdata``.
       The patched testbench covers 0x01, 0x03, 0x00 and select writes, with
       and without wait states.
     - Patched testbench; ``unit-select``
   * - R66
     - The timing table is on placement estimates, the path holds two spares
       in series, and the hold figure rests on ``hwdata``'s minimum input
       delay.
     - minor
     - The plan's table compares estimates with estimates. The run record
       gives the routed figures from sign-off at the select registers and the
       whole top's worst slack against release 1.5. ``hwdata`` has a minimum
       input delay of 0 in every mode.
     - Sign-off of the ECO'd top; run record of release 1.6
   * - R67
     - Held wires made special in the scratch copy could lose their end
       extensions, and the router could then build into gaps that exist only
       there. Same-net rules between old and new shapes are not seen there.
     - major
     - The held shapes are taken from the database's own shape iterator, ends
       and patches included, not from DEF paths. After the splice the router
       checks the whole top, and a branch that breaks a rule against its own
       net is routed again from the next pin. Sign-off's DRC and LVS run on
       the merged GDS. No control run with an empty change was made.
     - ECO stage router check; sign-off's routing, DRC and LVS
   * - R68
     - The splice could lose or repeat shapes.
     - major
     - ``check-eco-def`` holds every net outside the change, components,
       pins and supply wiring to release 1.5's DEF, and each data net's old
       shapes to be kept. A copy with one held wire moved fails it. The held
       layers are compared shape by shape by sign-off's frozen check. No GDS
       XOR was run.
     - ``check-eco-def`` and its bad copy; sign-off's frozen check
   * - R69
     - Metal1 may not be needed, which would leave four masks.
     - minor
     - Sign-off's frozen check with Metal1 held fails on 12 nets (Via1
       landings new and gone), so Metal1 is one of the five masks.
     - Frozen check with Metal1 held (eco-masks-1)
   * - R70
     - The fallback anchor can be far from the spare, and the a221oi cluster
       is crowded.
     - minor
     - The anchors used are written by the stage, and the run record gives
       their routed lengths. Sign-off's routing check requires no open.
     - ECO stage; sign-off's routing check
   * - R71
     - Tie nets should be read pin by pin, and a tie net that loses every load
       was not covered.
     - minor
     - The stage reads each spare input's net from the database. Each of the
       three tie nets keeps loads on other spares. The not-to-be-touched mark
       is lifted for each edit alone and set back after it.
     - ECO stage; spare check of the ECO'd top
   * - R72
     - The bound of 12 rerouted nets equals the plan's count and leaves no
       room for a fallback that adds a net.
     - note
     - Kept: a change that routes more nets than the plan must fail its
       sign-off and be planned again.
     - Sign-off's goals
   * - R73
     - The change takes a ``nor4_1``, a ``nor2_1`` and an ``or2_1`` from
       ``ahb0``, so release 1.4's sizing case no longer fits in the two
       register groups.
     - minor
     - The Spare cells section gives what the register groups hold after
       release 1.6.
     - Specification, Spare cells; spare check of the ECO'd top

Faults of release 1.6 at its ports and registers
------------------------------------------------

Release 1.6 was driven with legal inputs that the earlier benches did not
present: a domain reset low at one edge only, and control registers written in
the cycles around a state change. Eight faults followed, seven in the function
and one in the skew target, whose flat timing had counted the select pairs
apart. Release 1.7 mends each at its cause (Release 1.7 in the Hamamelis-CDR
specification).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R74
     - ``hresetn`` low at one ``hclk_out`` edge H0, and an access presented in
       the cycle that ends at H1: ``hreadyout`` is high at H1, the slave is
       reset at H2 in the access's data phase, and a read returns zero and a
       write is lost.
     - major
     - ``hreadyout`` is also gated by the port register of ``hresetn``, so it
       is low at edges 1 to k + 2 of a pulse of k edges.
     - Bench, one-cycle ``hresetn`` test (test plan)
   * - R75
     - ``lrst_n`` low at one ``lclk_out`` edge X, and word 0 of a new pattern
       offered from X + 1: ``feed_ready`` is high at X + 1, the skid stage is
       cleared with word 0 in it, and word 1 becomes word 0, so every channel
       times out.
     - major
     - ``feed_ready`` is also gated by the port register of ``lrst_n``.
     - Bench, one-cycle ``lrst_n`` test (test plan)
   * - R76
     - ``ALIGN_TIMEOUT`` written below the search cycles already spent: the
       equality never holds until the 20-bit count wraps, about 2^20 cycles.
     - major
     - The time-out compares with "at or above".
     - Bench, lowered time-out test (test plan)
   * - R77
     - ``ENABLE`` cleared so that the stop acts in the cycle in which a failing
       or last half-word's result lands: counted and recorded, but no ``FAIL``,
       or no ``DONE`` and ``PASS``, in ``STATUS`` and the flags.
     - major
     - The sticky status follows ``pair_valid`` with ``run`` low too, as the
       counters and the fail record do.
     - Bench, stop sweep around a failing and a last half-word (test plan)
   * - R78
     - ``STATUS`` read as a search times out: 0x001 for a cycle, because
       ``SEARCHING`` falls one cycle before ``TIMEOUT`` and ``FAIL`` rise.
     - minor
     - ``TIMEOUT`` reads the aligner's time-out register, which changes at the
       edge at which ``SEARCHING`` falls.
     - Bench, status read sweep around a time-out (test plan)
   * - R79
     - ``PATTERN_WORDS`` raised 6 or 7 half-words before the old end with
       every word fed: the prefetch had stopped at the old end, the compare
       starves and the pattern does not pass.
     - major
     - The prefetch reads every written word whatever ``PATTERN_WORDS`` is.
     - Bench, length raise sweep (test plan)
   * - R80
     - The hclk select registers drive the enables of the 32 lclk record queue
       entry gates, whose clock pins arrive about 0.8 ns before the registers
       behind them: 1.134 ns of skew between clocks at the slow corner, which
       the flat timing reported apart from the crossings.
     - major
     - Each queue registers the select on its lclk, so the crossing ends at a
       flop of the balanced tree, and the flat timing counts a gate's enable
       from another clock as a crossing.
     - Flat timing at three corners
   * - R81
     - ``lrst_n`` low at one ``lclk_out`` edge X: the feed slice clears its
       flag registers at X + 2, and the partition clears its flag pins one
       edge later, so ``flag_lock`` of a locked channel reads high, low, high,
       low after X + 1 to X + 4 and rises within 67 cycles of a loop reset.
       The bench's one-cycle ``lrst_n`` test found it on release 1.7's first
       RTL; release 1.6 shows the same.
     - minor
     - The slice also clears its flags at the edge after its reset copy.
     - Bench, one-cycle ``lrst_n`` test and the flag monitor (test plan)

Fault of release 1.7 in the alignment search
--------------------------------------------

Release 1.7's prefetch reads every written word, and nothing else applied
``PATTERN_WORDS`` before the search, so the search counted and eliminated on
expected words beyond the end of the pattern. The source may send slices past
the end, and ``PATTERN_WORDS`` may be written during a search, so both inputs
below are legal. Release 1.8 mends it (Release 1.8 in the Hamamelis-CDR
specification).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R82
     - ``PATTERN_WORDS`` of 1, 2 or 3 with 40 matching words sent beyond it and
       ``MIN_CARE`` above the pattern's cared bits: the channel aligns about
       15 lclk cycles into the search instead of timing out. ``PATTERN_WORDS``
       lowered from 40 to 2 as a search starts, with ``MIN_CARE`` 255: the
       channel aligns instead of timing out.
     - major
     - Each window half-word carries a bit that records whether its word lay
       below ``PATTERN_WORDS`` when the search took it, and the search reads
       the care through that bit. The compare keeps the window's own care, so
       a length raised near the end still passes at every offset.
     - Bench, pattern end test (test plan); the aligner's unit comparison
       with the model, three cases of words beyond the end
