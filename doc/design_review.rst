Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards) and reported each fault with its failing case. The plan was then fixed. No requirement was eased.

A bench run is named by its ``test`` argument on the partition's bench or the top's, and a run of the flow by its record in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The kit's SRAM model ORs a write into the old word and starts unknown. A pin with one error and then one more stores 1 | 2 = 3, a word cleared with 0 keeps its value, a second pattern load gives A | B, and from power-up X + n stays X, so centring yields unknown codes. After any reset a new sweep adds onto old counts.
     - high
     - The project's own model of ``fakeram_256x64``, in which a write replaces the word, is the macro's model at both levels. The first pass of each sweep writes each error word without reading it.
     - partition bench ``test=errmem`` (1 + 1 = 2, saturation at 127, reload with the complement pattern), and ``test=train``, also in gate simulation from an all-ones start
   * - DR-2
     - The APB request and acknowledge toggles are both 1 after an odd number of accesses. ``phy_rst_n`` alone clears the ``phy_clk`` side, which on release sees a request edge and replays the last write (a training start, say). Its leftover acknowledge then ends the next read at once with old data, and every later access answers one late. ``presetn`` alone is the mirror case.
     - high
     - A side leaving reset loads the other side's synchronized toggle. An access pending while the far side is in reset ends with PSLVERR, and a stray acknowledge is dropped.
     - top bench ``test=rst_phy`` and ``test=rst_apb``, each in mid-traffic and followed by an access in the first cycle after the reset ends, checked against the reference model
   * - DR-3
     - Lane 0 at offset 2 in a 16-group read burst gets a capture reset at group 5 for 4 cycles. Groups 5 to 15 return stale lane 0 bytes with ``dfi_rddata_valid`` at 1. On release the write pointer restarts two or three ``rclk`` edges later while the read pointer runs on, so the offset becomes anything from 0 to 7.
     - high
     - The capture reset clears both pointers and marks the lane untrained. It is applied only inside a granted PHY-master window once every accepted read has returned (DR-10), so no read is lost, and the window holds until offset training has run again. After release the read pointer restarts from a synchronized marker of the first entry.
     - partition bench ``test=reset_lane``: capture reset requested in mid-burst, every accepted read returned, retraining, and a read in the first cycle in which the channel accepts one again
   * - DR-4
     - The top's M6 band over the innermost partition has 369 tracks, 277 after the router's 25% adjustment. West of the hub it carried the broadcast bus (49 wires), four collect buses (164) and APB with ``pclk`` and ``presetn`` (at least 83), which is 296 wires or 107% of the usable tracks.
     - high
     - APB runs outside the band, in the north strip at first and in the south strip from release 1.1 (record top-overflow-1). Each side has one collect return, a chain of OR stages in the channels, with ``cl_status`` point to point (114 wires over the innermost partition at the estimate). The band is the north third, so that the SRAMs' supply reaches M6 straps.
     - run top-place-first: the band wires counted per segment at placement, at most 146 of 287 usable tracks (51%), of 344 since M6 keeps a tenth of its tracks at the top's global route. The count is repeated at the top's global route, and the CI floorplan check holds the partition's abstract free of M6 in the band.
   * - DR-5
     - A write eye centred at code 1020 passes 1023 and wraps to 0, launching the pin one CK early, so the window is cut and the centre lands about 15 ps early. Drift tracking of +10 from 1020 gives 6, which moves every write beat on that pin by a whole CK.
     - medium
     - A write line is held as a cycle and a tap, and a carry of the tap moves the pin's cycle alignment in the same update, with a spare cycle at each end. Read and strobe codes saturate. A centre that cannot be reached is reported in status and not written.
     - partition bench ``test=wrap``: eye centres within 64 codes of each end and a drift that crosses the wrap, trained centres within 2 codes, no data error
   * - DR-6
     - The FIFO depth was set only to reach a cell count. The units add up to about 21,000 cells and depth 12 adds about 1,200, so the rule always picks 12 whatever the function needs, and the largest safe offset was never derived.
     - medium
     - The plan derives the least depth from the minimum offset of 2, the restart uncertainty, the drift margin and one spare entry, and caps the offset at the depth less one. The depth is set between that and 12, nearest 24,000 cells. A remaining shortfall corrects the planned size. Run chan-synth-fifo-depth set the depth to 12 and the planned size to about 22,000 cells.
     - partition bench ``test=offset``: the smallest and largest offset of depth 12, with the ``rclk`` phase near 0 and near one period
   * - DR-7
     - The 19 um channel between a lane's SRAMs has 798 um2, 630 um2 of it rows inside the macro halos. 3,000 cells at 0.167 um2 and about 740 hold buffers for the SRAM inputs fill 88% of those rows.
     - medium
     - The channel is about 22 um and holds the SRAM-side registers, hold buffers, compare and accumulation. Edge find, centring and drift tracking stand above the SRAM group.
     - run chan-place-first: the SRAM channels placed at 52.2% and 47.9%, under 65%
   * - DR-8
     - The hub of 45 by 71 um (3,195 um2) would hold 13,000 cells of 2,170 um2, a starting utilization of 68%.
     - medium
     - The hub is sized at 52% of its synthesized area, about 59 by 71 um at the estimate.
     - run top-place-first: the top's own logic synthesized to 4,887 cells, so the hub is 22.5 by 73.7 um, and it placed at 53.2%
   * - DR-9
     - At about 1.6 W/mm2 an M8 and M9 mesh fed from bumps 50 um apart drops 1.3 to 2.7%, while a partition fed over all its M6 straps needs about 0.5%. An even split put the margin in the wrong level.
     - medium
     - 0.5% for each partition and 1.5% for the top. The integration notes state the bump pitch (40 um for each supply) and the M9 width (1.6 um) that the top's analysis uses.
     - run chan-run1: the partition drops 0.29% (2.0 mV) against its 0.5%. The top's sign-off IR drop with the stated bump feed points is open.

In the partition's sign-off run chan-run1, ``test=errmem``, ``test=reset_lane`` and ``test=offset`` pass. ``test=train`` fails in the pattern write eye of the full step, and ``test=wrap`` with a write position 8 codes from the eye centre near the wrap at 2048, so DR-1 and DR-5 are not yet covered. Gate simulation from an all-ones start fails in its first cycle on the synthesized and on the routed netlist, with ``cl_ack`` asserted without a request. The top bench's runs do not pass yet, and they stand in the sign-off configuration's pending list with their cause.

Second review
-------------

A second reading of the plan, again with nothing run, gave five further cases. Each was turned into a directed test, an assertion or a timing check and run on the design as it stood, where every one of them failed or was shown open. The fixes are below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - Reads stream on DFI when software sets a lane's capture reset. The pointers cleared at once while the controller, which has no ready signal for reads, kept issuing reads until it acknowledged the PHY-master request. Reads already accepted never returned, so a controller that drains its reads before acknowledging waited for data while the partition waited for the acknowledge.
     - high
     - The register bit is a request. The reset is applied once the window is acknowledged, every accepted read has returned and no read enable is present, and the window holds until offset training has finished. STATUS shows the applied reset.
     - partition bench ``test=reset_lane``: per lane, reads up to a random acknowledge, a request in mid-burst and a bit set and cleared before the acknowledge, every accepted read checked
   * - DR-11
     - The collect return ORed every partition's acknowledge, so the first answer of a broadcast ended it while a busier partition could still lose the write, and a late acknowledge could end the next read early with zero data. A partition that never answered was hidden.
     - high
     - Each partition's acknowledge has its own wire to the hub, and a request ends when every selected partition has answered. The endpoint answers in exactly 3 cycles, so a request still unanswered 16 cycles after its select ends, is recorded in ``BUS_TIMEOUT`` and gives PSLVERR.
     - the late-acknowledge bench (``make check-late-ack``, two seeds): one selected partition's acknowledge forced late by up to 12 cycles and past the time-out, with read-back of every channel; top bench ``test=bcast`` over both sides of the hub
   * - DR-12
     - The port budgets close only if the controller and the slices use ``phy_clk`` delayed by about the block's insertion, which the plan never stated, so a block signed off clean would fail at the chip.
     - high
     - The budgets count from the mean arrival at the registers, and the integration notes give that latency for each corner as a requirement on the chip. The project's latency check compares it with flat timing of the built block. Read data counts from the ``rclk`` port, where the slices launch it.
     - ``make check-clock-latency`` after ``make flat-timing``
   * - DR-13
     - A ``phy_rst_n`` pulse of 4 ns between two ``pclk`` edges was missed by the APB side's two-flop view of it, so a pending access could complete without PSLVERR or wait forever.
     - high
     - The APB side sees ``phy_rst_n`` through a reset synchronizer that asserts at once, and a sticky flag ends any pending or new ``phy_clk`` access with PSLVERR. Both sides of the toggle crossing restart from a known state.
     - top bench ``test=rst_phy``, two seeds with different pulse placements
   * - DR-14
     - A delay-code update from the bus, training or drift tracking could land in the middle of write traffic. A write position moving from cycle 1 tap 1020 to cycle 2 tap 4 repeats one beat group on that pin and shifts the rest of the burst, with nothing reported.
     - high
     - Every load of active codes happens inside a granted DFI window once no data enable has been seen for 16 cycles and no read is outstanding, and the window is held for 8 cycles after the new codes appear. Writes sent before the grant still complete.
     - partition bench assertion in every run on each code change, and ``test=align`` and ``test=drift`` with positions crossing the tap end during traffic

Release 1.1 review
------------------

The work of release 1.1 was read against the requirements before its clean run. It gave two further cases, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Stage margins fitted before the changes that move them go stale. Release 1.1 changes the estimation set-up that both levels share, the top's routing and the top's clock latency before the tree. An earlier refit already moved the top's placement figure from 152.5 to 85.9 ps, and the top's placement margin of 91 ps, kept after the latency change, would have left placement about 60 ps pessimistic.
     - medium
     - The changes that move the layouts come first. The margins of both levels are then fitted, up or down, on one build of that flow, and held unchanged on the clean run.
     - ``make check-margins-chan`` and ``make check-margins-top`` on the clean run of release 1.1 (record signoff-clean-2)
   * - DR-19
     - Top mutants 0 and 22 (the clear of ``BUS_TIMEOUT``) and 95 (the bus master's record of answers in reset) survive the top's own bench. Each needs one partition to answer late, but every partition answers three cycles after a request, all of them share ``phy_rst_n``, and a bench may not reach inside the design.
     - medium
     - They are listed in the top's sign-off configuration as out of reach from the top's ports, with that reason. The late-acknowledge bench stays their test, as the interface specification says under the bus time-out. The design and the draw are unchanged.
     - the late-acknowledge bench (``make check-late-ack``) and the top's release run with the survivors listed

Release 1.2 review
------------------

Release 1.2 makes the training command words programmable by an ECO on release 1.1's layout. The work was read against the requirements before the ECO was planned, which gave DR-15 to DR-17. The ECO's plan (plan, section "ECO: programmable training command words") was then reviewed by a reviewer who had no part in it and had only the requirements and that plan, which gave DR-20 to DR-29.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - An ECO that adds flops leaves them off the scan chains. The frozen flow swaps and stitches flops at placement, which an ECO on the routed database does not run, and the scan shift check passes anyway because it shifts only the frozen chain list.
     - high
     - The ECO makes each new flop a scan flop on ``scan_en``, splices it into a ``phy_clk`` chain beside where it is placed and writes a new chain list. The scan check counts every scan flop of the netlist against the chain list.
     - ``make check-scan-count-fails`` (a flop taken off its chain, listed twice or renamed), and ``make check-scan-chan`` and ``check-scan-top`` on the ECO's layout (record eco-1)
   * - DR-16
     - The frozen table cannot hold as first asked. Each new register has its own clock gate, so the clock tree gains gates and sinks, and swept gates change the placement. A repair after fill would leave its buffers unplaced and unrouted.
     - high
     - Ports, pins, pin order and outline are kept whole, and the clock tree and placement are kept with the new registers, their gates and buffers and the swept gates listed as exceptions, written from the ECO's patch report. The repair runs before the touched nets are routed, and fill and extraction follow.
     - the partition ECO configuration's ``frozen`` check (run chan-eco-2), and ``make check-eco-frozen``
   * - DR-17
     - The top's ECO sign-off would read the released partition's run and lose its tool rows, because pending rows are keyed by configuration name.
     - high
     - The top's ECO configuration names the partition ECO's report, views, GDS and patched RTL, and the pending list carries its ``tool:`` row under its own name. ``make signoff`` runs the partition's ECO sign-off before the top's.
     - the top's ECO sign-off, open only on its ``tool:`` row (run top-eco-2)
   * - DR-20
     - Splicing and clock hook-up by nearest place before the new cells are placed puts every flop on one link and every gate on one net, and the routed database's filler leaves no free site.
     - high
     - Fillers are removed first, the new cells are placed and legalized, and only then are the chains spliced and the gates hung on the tree.
     - the ECO stage's log (record eco-1)
   * - DR-21
     - Splicing each flop at its nearest link can put all 352 new flops on one chain, 2,230 flops long.
     - high
     - Each flop goes to the shortest chain at that moment, ahead of the nearest ``phy_clk`` flop of that chain, never ahead of a synchronizer's second stage, a lock-up latch or a scan output.
     - the chain list of the ECO (1,965, 1,965, 1,965 and 1,964 cells) and ``make check-scan-chan``
   * - DR-22
     - The reset values reproduce release 1.1's table, so a simulation from reset values finds the command register unchanged, and nets matched by simulated values alone can differ in function.
     - high
     - The new registers are simulated from random values, and a register that new registers reach through logic counts as changed. Cones are copied down to registers, ports and macro pins, reusing only routed gates of the same kind on the same inputs. The first ECO build, which matched nets by value, was found unequal by the equivalence check and was replaced.
     - ``make equiv-eco`` and the sign-off command's ``equiv`` and ``rtl`` checks (run chan-eco-2, record eco-1)
   * - DR-23
     - The top's reserve of M6 over the partition's north third is lost by an incremental route.
     - high
     - The reserve is an obstruction in the partition's database, which the ECO keeps, and the ECO stage applies release 1.1's routing layers and reserves before routing.
     - the partition's ``routing`` check and the top's DRC and LVS on the ECO's GDS (runs chan-eco-2, top-eco-2)
   * - DR-24
     - A new gate that drives its flops directly clocks them one buffer stage away from their neighbours, and several gates on one net load it.
     - medium
     - Each gate drives its flops through one BUFx24, as release 1.1's register gates do, and is hung on the ``phy_clk`` tree net within 40 um whose arrival brings its flops nearest the mean arrival of release 1.1's flops.
     - the ECO stage's log, and the partition's ``clocks`` check and skew (run chan-eco-2)
   * - DR-25
     - The scan flop has no reset pin, so the reset values must load through the gate, and a gate whose test enable is not on ``scan_en`` stops shift.
     - medium
     - The gated register loads on reset as well as on a write, and each new gate's test enable joins the ``scan_en`` net of the gate beside it.
     - ``make check-x-chan`` and ``make check-scan-chan`` on the ECO's layout, and partition bench ``test=cmdword``
   * - DR-26
     - Repair before routing only, with no antenna step, leaves extracted misses and antennas.
     - medium
     - The ECO routes through release 1.1's detailed route stage, with its antenna repair and its routed hold repair on extracted wires.
     - the partition ECO sign-off's ``slack`` and ``routing`` checks (run chan-eco-2)
   * - DR-27
     - The 70 ps setup path through the send decision rests on the order of the RTL, which synthesis may change.
     - medium
     - The word select and operand placement are kept nets ahead of the send decision, and the repair runs on the ECO before routing.
     - the partition ECO sign-off's ``slack`` check (run chan-eco-2)
   * - DR-28
     - The frozen table's exceptions miss whole classes of cells, and the top's configuration has no frozen table.
     - medium
     - The ECO locks every cell of release 1.1, so no start cell moves or changes size, and the exceptions are the new clock tree cells and the swept gates. The top's ECO configuration names release 1.1's own top netlist and layout files, so the top is the same layout by construction. It has no frozen table, because the sign-off command takes no start that is the final layout itself.
     - the partition ECO configuration's ``frozen`` check (run chan-eco-2)
   * - DR-29
     - The specification put a mode register address in ``ca_ca[12:7]`` for every command, and gave no rule for ``ca_cs``.
     - low
     - The address sentence names MRW and MRR only, the 6-bit address is justified by the steps' addresses, and operands are placed in ``ca_ca`` only.
     - the interface specification of the ECO

Lesser observations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 7 28 20

   * - case
     - severity
     - handling
     - covered by
   * - The hub's own ``phy_clk`` tree (about 150 ps) lags the partitions' insertion and breaks the 100 ps skew over both levels.
     - low
     - The hub's tree is delayed by about 100 ps to match the partitions.
     - the trunk plan, and the project's flat skew and insertion script
   * - The ``bc_`` and ``cl_`` budgets must hold for the farthest partition, about 714 um from the hub (about 300 ps of wire at SS).
     - low
     - The partition's bus budgets are derived from that distance.
     - the partition's configuration, then the top's measured wire delay. At the top's first placement the worst collect path misses by 0.6 ps and the broadcast bus by 40.6 ps with average wire RC (run top-place-first), both open.
   * - Stitching by location can end a chain on a synchronizer's first stage.
     - low
     - A synchronizer's first stage feeds only its second, and the stitching takes each pair as one item with the first stage directly ahead of the second, so no chain can end on a first stage.
     - the crossing check and the scan shift simulation
   * - The delay-code shadow registers have three writers (bus, training, drift tracking).
     - low
     - The interface specification gives the outcome when they meet. Training and drift tracking are steps of one FSM, and a bus write during a step is dropped and sets ``ERR.bus_collision``.
     - partition bench ``test=shadow``, with bus writes during a step
   * - A crossing bounded only by clock groups loses its bound.
     - low
     - Crossings use ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The FIFO bound is one period less setup and the measured insertion difference.
     - the sign-off constraint checks of both levels
   * - The SRAM inputs need about 50 ps of hold at every corner.
     - low
     - Hold buffers beside the SRAM pins were budgeted in the SRAM channel. The clock tree now clocks each SRAM ahead of the registers that drive its inputs instead.
     - run chan-run1: hold +5.6 ps at the fast corner with no hold buffer on an SRAM input

Release 1.3 review
------------------

Release 1.3 adds the LPDDR5X-9600 grade. The work order's own review gave DR-30 to DR-33, each with its failing case. The grade's plan (plan, section "Speed grade 9600") was then read by a reviewer who had no part in it and had only the requirements and that section, which gave the findings from DR-34 on.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - A bench run that fails at 0.8333 ns and is listed in a second list of open items beside ``signoff/pending`` makes the sign-off command refuse every configuration, CI included.
     - high
     - ``signoff/pending`` stays the project's one list of open items. The locked files are copied in without the locked pending list, which only governs what the project's list may hold, and the released configurations' rows stay as they are.
     - the ``lock`` check of every configuration after the locked files were copied in (runs chan-9600-2, top-9600-1, and CI)
   * - DR-31
     - Slice budgets scaled by the period assume faster slices. With the read budget scaled to 418 ps, the slice views' 450 ps clock-to-output and 20 ps of chip wire come to 885 ps against 833 ps, and write data, CA and codes to 879 ps.
     - high
     - The slice budgets stay at 470 ps in and 420 ps out at the grade, and only the DFI budget is scaled, so the block takes the whole shortening of the period on the slice paths.
     - the grade top's sign-off ``sdc`` and ``slack`` checks (run top-9600-1), the grade's constraints, and its hand-off views timed by ``make check-handoff``
   * - DR-32
     - A register stage on ``bc_*`` or ``cl_*`` breaks the specification's acknowledge in n+3 and the locked late-acknowledge bench, and the partition's worst ECO path, the bus input ``bc_addr[5]`` at +10.7 ps, would miss by about 25 ps at the shorter period.
     - high
     - No stage is added. The bus's period is split between the levels from the arrivals measured on the grade's trial top (broadcast 550 ps at the farthest partition, budget 580 ps; collect 567 ps, budget 630 ps), and the partition's budgets come from the grade's top budgets plus measured wire, never by scaling.
     - the trial's bus path groups at both levels (run grade-trial-1, ``scripts/path_groups.tcl``), ``make check-late-ack-9600`` (both seeds pass at 0.8333 ns), and the bus ports in the grade's sign-off runs (chan-9600-2, top-9600-1)
   * - DR-33
     - The fixed outline cannot start at 52%: release 1.2's function adds about 1,000 cells, 1.5 points of the frozen core, and synthesis at a shorter period adds more.
     - medium
     - The outline stays. The plan states the grade's start at 53.7% (measured at the trial) and the floorplan check holds the grade within 2 points of it and at most 56%.
     - ``make check-floorplan-chan-9600`` on the trial's placement and on the grade's sign-off build (53.7% at the start, 55.1% after placement)
   * - DR-34
     - The placement margin left the placed WNS 0.3 ps from optimistic on one fit build (grade-fit-3), so a clean run that signs off a few ps lower fails the margin check, and margins may not change after the clean run.
     - high
     - The placement margin, which moves no cell because placement does not repair setup, stands at 35 ps, where the placed WNS lies inside the window over the whole spread of the fit builds (+5.3 to +21.7 ps signed off). The tree's margin (13 ps) is stated as chosen, not by the rule, because it also sets how much the tree's repair does.
     - ``make check-margins-chan-9600`` on the clean run, and the check on a build with the final settings (placement +0.6, tree +1.7, global route +7.5 ps within -9.7 to +20.3 ps)
   * - DR-35
     - The top's static drop at the grade (1.44% on VSS on the grid's own check, 1.48% on the clean run) keeps 0.02 to 0.06 points below its share, less than the 0.13 points by which the worked calculation missed it, and it rests on the SRAMs' typical-only Liberty power. SRAM power 8% higher, or more SLVT, would take it over 1.5%.
     - high
     - Every power and IR figure that rests on the SRAM power is marked as an estimate. Six M9 straps a column were tried and stopped at the die's east edge, where the outer strap of the last column has no M8 to join, so the grid stays at four. The margin stays open and is listed with its figure.
     - the grade top's ``ir`` check (runs top-9600-ir-2 and top-9600-2); open, README
   * - DR-36
     - The top's ``dfi_*`` inputs into the partitions meet by a few ps because they carry about 118 ps of hold buffers, which cost their full delay at the slow corner. The plan gave the loss against the 8533 grade as 104 ps, where the period loses 104 ps and the budget gives back 41 ps, so the window shrinks by 63 ps.
     - high
     - The plan gives the 63 ps. The grade top's sign-off and flat timing read these paths with the partitions' own arcs, and both pass: the top at +15.4 ps (top-9600-1) and flat timing at +23.5 ps at SS (flat-9600-2).
     - the grade top's ``slack`` check and ``make flat-timing-9600`` in every case
   * - DR-37
     - The read latency of 6 ``phy_clk`` cycles at the minimum offset was argued from the unchanged stages, while the slice's 470 ps, the rclk insertion and the crossing stay in ps and grow in cycles.
     - high
     - The partition bench asserts at every read that the latency at offset 2 and alignment 0 is at most 6 ``phy_clk`` edges, and it runs at 0.8333 ns. A sweep of the rclk phase over the whole period is not made by the locked bench.
     - the partition bench at 0.8333 ns (all 12 runs pass, chan-9600-2 and the clean run); the phase sweep is listed as not run
   * - DR-38
     - The margins might have been fitted before the broadcast budget moved to 580 ps, so the worst path on the clean run would differ from the one fitted.
     - medium
     - Every fit build already had the 580 ps budget, which the plan now says. The crossing bound changed after the fit, and the build with it was checked again against the same margins.
     - the fit record (grade-9600-1) and ``make check-margins-chan-9600`` on the clean run
   * - DR-39
     - The top's global-route margin of -28 ps absorbs a 40 ps difference between global route and sign-off on the ``dfi_*`` inputs, so a path that global route reads well would be judged optimistic.
     - medium
     - Left as it is: the top's global route does not repair, its margin moves no cell, and the window check holds on the grade's builds. The cause (the trunk's and hold buffers' estimated wires) is listed as open.
     - ``make check-margins-top-9600``; README open items
   * - DR-40
     - The ``dfi_*`` input budget (484 ps) rests on one measured path, while a bit with 45 ps of port wire would arrive at 497 ps.
     - medium
     - The partition's budget keeps the 150 ps allowance of the plan. Flat timing of both levels reads every ``dfi_*`` bit with its real wire, so a bit over the allowance fails there.
     - ``make flat-timing-9600`` (worst setup +23.5 ps at SS)
   * - DR-41
     - The collect figures disagreed (63 ps left by the budget, 73.4 ps of path slack) and the collect wire grew 66 ps from the 8533 top without a stated cause.
     - medium
     - The bus report's 567 ps counts from the partition's mean clock to the hub's register with its setup and the partition's lag, while 73.4 ps is the path's slack in the top's own timing, so both stand. The growth was not traced to a cause. The bus budgets are held by the top's repair to them and by flat timing.
     - the top's bus report and ``make flat-timing-9600``
   * - DR-42
     - The grade states its own starting utilization (53.7%) where the release held 52%, and the area that the figure counts on was not named.
     - medium
     - The work order fixes the outline and asks the plan to state the grade's start, at most 56%. The figure counts the cells of the scan netlist and the macros over the core of 13,310 um2, and the die of 13,871 um2 meets the 13,900 um2 goal.
     - ``make check-floorplan-chan-9600`` (53.7% at the start)
   * - DR-43
     - SRAM paths and power rest on the SRAM's typical-only view, and hold was said to be repaired only at the fast corner.
     - medium
     - Paths through the SRAM and the SRAM power are marked as estimates. The sign-off command checks hold at every corner, slow included (+15.9 ps at SS on the partition).
     - the grade's sign-off ``slack`` and ``corners`` checks
   * - DR-44
     - Insertion from the top's port, skew over both levels and the rclk insertion were not given for the grade.
     - medium
     - Flat timing gives them: 552.7 ps latest and 35.6 ps of skew for ``phy_clk`` at SS, and at most 186.8 ps for the rclk trees from the top's port (flat-9600-2).
     - ``make flat-timing-9600`` and ``make check-clock-latency-9600``
   * - DR-45
     - RC correlation and function at the grade were not planned to be measured.
     - medium
     - ``make check-rc-chan-9600`` runs on the grade's sign-off run, and every bench runs at 0.8333 ns. The top bench's timers run fails on its own scenario checks, because APB stays at 100 MHz while the timers count ``phy_clk`` cycles, and it is listed.
     - the clean run's checks, and ``signoff/pending`` (drumfish_top_9600:bench)

Release 1.4 review
------------------

Release 1.4 closes the grade's open items. The work order's own review gave DR-46 to DR-50. The plan's new sections (plan, "Synchronizer window model" and "Top grid at the grade") were then read by a reviewer who had no part in them and had only the requirements and those two sections, which gave DR-51 to DR-63. That review came after the first trial builds of both and before either went into the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-46
     - A phase sweep in a zero-delay bench cannot fail. Each lane's ``rclk`` edge falls between two ``phy_clk`` edges, so every phase gives the same pointers, offset (0x22), latency and data, and the reference copied the trained offset from the design. The extra synchronizer edge that the specification allows was never reached.
     - high
     - A window model in ``sync_2ff``, off unless a run asks for it, takes a change inside 35 ps before an edge at that edge or the next by a seeded choice. The training run sweeps both lanes over the period with unequal delays and holds each offset to the reference's rule on the slice model's own phases and delays.
     - ``test=train,sweep=phase`` in all three partition configurations, ``make check-sweep-fails`` at both periods (record window-sweep-1)
   * - DR-47
     - The partition's hand-off Liberty was copied from the build views on the flow's extraction, so release 1.1's set passed by 0.1 ps and the grade's failed by 0.1 ps.
     - high
     - The hand-off copies are written on each set's sign-off SPEF, one corner a session, while the tops still build with the flow's views. Each top is timed on its shipped views at SS and FF in both modes.
     - ``make check-handoff`` (largest difference 1.75 ps) and ``make check-handoff-timing`` on all three sets (record handoff-6)
   * - DR-48
     - A run listed after ``"+test=offset"``, or a case label after ``"offset"``, breaks the ECO patch's hunks, and the default fuzz can land a hunk displaced without a message.
     - medium
     - The patch applies at fuzz 0 in ``make eco-src``, and new runs and labels stand away from its hunks. The sweep rides on the training run, so no run was added.
     - CI's ``eco-patch`` step and ``make check-eco-patch-fails`` (a run appended after the last, and an edited context line that the default fuzz accepts)
   * - DR-49
     - CI never ran the grade's benches, so the timers run failed at 0.8333 ns while CI passed.
     - medium
     - CI runs ``lock,design,bench`` on both grade configurations after the grade's sources are patched, and the timers and sweep failing runs at both grades.
     - CI steps ``bench-chan-9600``, ``bench-top-9600``, ``timers-fails-9600`` and ``sweep-fails-9600``
   * - DR-50
     - The hand method missed the four-strap grid by 0.13 points, more than the 0.08 points needed, and would have passed a six-strap grid that misses.
     - medium
     - The hand terms were weighted by two factors fitted on the two measured grids, each candidate was judged by the command's IR check on a scratch build, and six M9 straps were planned with a wider M8 that runs to the die's edges.
     - candidates A to C in record top-grid-9600, and the grade's clean run
   * - DR-51
     - The sweep fails on every netlist if it demands the extra edge, because gate simulation reads a netlist without the model.
     - high
     - The model counts its instances in its package. The sweep demands both outcomes inside the window only where the model is present, and checks the zero-delay outcome elsewhere.
     - the sign-off command's ``gatesim`` on all three partition configurations
   * - DR-52
     - A seeded choice can miss the extra edge at the minimum offset for some seed, and a mutant elsewhere can shift the draws.
     - medium
     - After the 16 steps, steps inside the window repeat (up to 16) until the synchronizer has taken both the first edge and the extra edge at offset 2, and the run fails if it never does.
     - the sweep's summary line in each run's log (record window-sweep-1)
   * - DR-53
     - A failing copy whose offset is wrong at every phase shows nothing about the model.
     - medium
     - The failing copy is one that every other run passes, because each accepts one extra edge at any phase (read pointer restarted one entry behind). A copy that clamps the offset at 4, which only the model's extra edge reaches, was not built.
     - ``make check-sweep-fails``; the clamped copy is listed as not run
   * - DR-54
     - Latency measured from the FIFO write misses a register before the FIFO.
     - medium
     - None needed. The specification counts from the ``rclkL`` edge at which the burst on ``rxL_*`` is written into the FIFO, which is the port's capture edge.
     - interface specification, "Read path"
   * - DR-55
     - The package and its macro could reach synthesis or the sign-off command's design check.
     - medium
     - The package stands inside the macro in the wrapper's own file, the synthesizable block is the same text outside it, and only the partition bench's defines set the macro.
     - the sign-off command's ``design`` check (no system task, no tool switch), and synthesized netlists equal before and after (record window-sweep-1)
   * - DR-56
     - The run ``test=train`` is renamed by its new argument.
     - low
     - The rename to ``test=train,sweep=phase`` is listed in the record, and no pending row or survivor names the old run.
     - record window-sweep-1
   * - DR-57
     - The sweep's run time against the bench's 40 s for all runs was not estimated.
     - low
     - Measured: the training run with the sweep takes 1.4 to 1.7 s, and all partition runs together 5.1 to 7.9 s.
     - record window-sweep-1
   * - DR-58
     - Byte-equal layouts are claimed from netlists alone.
     - low
     - The clean run compares every released layout's DEF, netlist, SPEF and GDS digest with release 1.3's.
     - the clean run's record
   * - DR-59
     - A lane phase beyond one period would fall outside the reference's rule.
     - low
     - Every phase of the sweep is taken within one period.
     - the sweep's step lines
   * - DR-60
     - A fit of two factors to two grids has no residual, and straps beyond the bumps' feed points count less than fed ones.
     - high
     - Grid A, six straps with the old M8, was built first as the fit's test (1.41% predicted, 1.40% measured), and the chosen grid keeps 0.09 points below the target. Grid B showed a strip fault that no hand method sees, so every candidate is judged by the command.
     - record top-grid-9600
   * - DR-61
     - The M8 and M7 terms scale with coverage at the worst node, not with whole-die counts.
     - medium
     - The calibrated figures lie 0.02 to 0.05 points above the measured ones, most where M8 changed, so the method errs on the safe side. The measured figure decides.
     - record top-grid-9600
   * - DR-62
     - M8 wider than 1.805 um needs more cuts in each via, and straps 1.0 um apart leave no room for snapping.
     - medium
     - M8 is 1.9 um at 5.8 um, 3.9 um apart. The command's DRC was run on the chosen grid's top.
     - the grade top's ``drc`` and ``make check-nested-pins-9600`` on the clean run
   * - DR-63
     - Nothing fails a build at 1.41%, and releases 1.1 and 1.2 would reach about 1.56% with 10% more SRAM power.
     - medium
     - The target and its margin are stated in the plan and the README with the clean run's figures. Releases 1.1 and 1.2 keep their grids and layouts, and their exposure is listed as open.
     - README, "Release 1.4"
