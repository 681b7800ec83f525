Creede-TCM design review
========================

The plan was reviewed against the statement of work before design work began.
Each finding below was shown with a concrete failing case, worked by hand from
the kit's views and the sign-off tool's documentation, and nothing was run. All
ten are fixed in Creede-TCM specification and Creede-TCM interface. The last
column names the check that covers each one. It says what covers the finding,
not that the check has passed. Later work that changes the architecture is
reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``stall`` was formed from the request registers alone, so it read 0
       while the core domain was in reset. A packet offered in the first cycle
       after ``rst_core_n`` rose, or a packet stalled when the reset was
       asserted, was taken and lost with no stall and no load data. The AXI
       ready outputs came from free buffer space, so they read 1 in reset and
       accepted beats that were then dropped.
     - serious
     - ``stall`` is held high and the AXI ready outputs low while the core
       domain is in reset and until its bank enables have been reloaded.
     - bench run ``core_reset``
   * - DR-2
     - The enable crossing reset its toggle and last-seen bit to 0 in each
       domain. After two ring updates the toggle was back at 0, so a core reset
       saw no change and left all banks on while the ring read back 0xFFD7.
       After one update the same reset reloaded the enables. A ring reset alone
       depended on the parity of updates in the same way.
     - serious
     - The core reloads the held word once after its reset ends, and the ring
       reset reaches the core as a synchronized level that returns the core's
       copy to all on.
     - bench run ``enable_reset``
   * - DR-3
     - Slot 0 loads bank 1 in every packet while a DMA write beat targets banks
       0 and 1. Lane 8 is granted bank 0 at once and lane 9 keeps losing. With
       the beat retried as a whole, lane 8 rewrote word 0 up to nine times and
       overwrote a core store made to that word in between, or the beat never
       completed.
     - serious
     - Lanes 8 and 9 have a done mask of their own. The wait counter counts
       cycles with a DMA lane refused and clears only when the beat
       completes.
     - bench run ``dma_split_grant``
   * - DR-4
     - The counter snapshot reached the ring two to three ring cycles after
       ``ring_capture``, so a capture followed by a shift read the previous
       snapshot, or zeros on the first read. With ``clk_core`` stopped no
       snapshot arrived, and the host could not tell.
     - serious
     - The core publishes the counters continuously. ``ring_capture`` copies
       the latest snapshot in its own ring cycle, together with a bit that
       says whether a new snapshot arrived since the last capture.
     - bench run ``ring_counters``
   * - DR-5
     - The decode kept one row per slot. A word load at 0x003E read its second
       half from bank 0, row 0 in place of row 1. A word at 0x3FFE, which
       runs past the top of the memory, had no defined result.
     - minor
     - Each lane carries its own row, and addresses wrap at 16 KB to 0x0000.
     - alignment cases 0x003E and 0x3FFE in bench run ``random``, and the
       reference model's self-test
   * - DR-6
     - A slot 0 store and a slot 1 load of one word are served in two cycles
       because they share a bank. A DMA write to that word, forced at its
       eighth lost cycle, is granted between them, so the slot 1 load returns
       the DMA data and not slot 0's store. The plan stated that slot order
       always holds.
     - minor
     - The exception is stated, and Creede-TCM interface, Ordering gives
       both outcomes as correct.
     - bench run ``forced_dma``
   * - DR-7
     - The listed clock-gate groups covered about 3,430 of 4,370 flops (78%)
       against the target of at least 95%. The lane return, load output, DMA
       lane, control pipeline and AXI state registers had no gate.
     - serious
     - Every register group has its own scan-enabled gate, and at most 5% of
       the flops stay ungated.
     - ``scripts/gated_flops`` after synthesis and on the final netlist
   * - DR-8
     - The slot gates opened in every cycle without a stall, so with no
       requests the 384 request register flops were clocked all the time.
       The estimate put idle power at about 17% of full load against the
       limit of 15%.
     - serious
     - A slot's gate opens only for an arriving request or for a held packet
       that must clear.
     - the idle-power script on the idle window of the ``workload`` run
   * - DR-9
     - The budget table left out setup uncertainty, flop setup, clock-to-output
       and the clock spread of port registers. It took wires as 400 to 900 um,
       where the floorplan gives up to 1.2 mm, and 2.2 mm for DMA lanes fed
       from the north band.
     - minor
     - Budgets are restated with those terms, and the DMA lane registers
       moved to the spine.
     - timing report of the trial placement at 7.52 ns, with its run record
   * - DR-10
     - The flop table left out the 320 lane return flops, the control pipeline
       and the AXI state, about 400 flops. The hold cells at the SRAM pins
       (about 1,150), tie cells and clock and port buffers were not counted.
     - minor
     - The tables are corrected and include the cells that the flow adds.
       Each tie cell drives several pins, up to the fanout limit.
     - cell count at the first synthesis and placement, with its run record

Second review of the plan
-------------------------

A second reading of the plan and the requirements raised three more cases.
They were found by reading, and each was then checked against the design as
it stands. SR-1 held for the design and was fixed in the RTL. SR-2 was
already answered by the interface. SR-3 was open in the documents and is now
settled there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - ``rst_core_n`` cleared the request registers and the arbiter
       asynchronously. Asserted during a store close to a clock edge, it
       changed a bank's row, data and mask inside the macro's setup and hold
       window, and the bank clock-gate enable could change at the edge and
       give a runt clock, so a word that no request addressed could be
       written. Recovery and removal checks cover only the release.
     - serious
     - The core reset synchronizer now synchronizes assertion as well. The
       bank clock gates close at the second core edge after the pin falls
       and the registers clear at the third, so no macro input or gate
       enable changes between edges.
     - simulation assertion in ``tcm_sram`` on the macro pins and the gate
       enable, active in every bench run, and the case
       ``reset_during_stores`` of run ``core_reset``
   * - SR-2
     - An AXI write response sent once the burst was buffered would reach
       the DSP before slow beats were written, and slot loads, which do not
       look into the write buffer, would return old data.
     - serious
     - Already in the interface: ``bvalid`` rises only after the last beat
       of the burst is written to its banks, so slot loads and AXI reads
       after the response see the data.
     - directed case in a DMA run of the bench
   * - SR-3
     - Load data of packets taken before a stalled one leaves during the
       stall. The plan gave the delay only for the stalled packet, so a core
       that freezes on ``stall`` could miss that data.
     - serious
     - The interface now says that ``stall`` holds back only the slot inputs,
       that older loads leave on time, and that the core captures
       ``load_data`` in every cycle with ``load_valid`` high. The DSP's side
       of this rule is for its owner to agree.
     - directed stall case of the bench

Findings from the first layout
------------------------------

The first GDS of the frozen RTL and its sign-off run raised the cases below.
Each was found in a report or by reading what the runs left, and the last
column names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LF-1
     - Two landscape macro columns against the core edges left the 394 um
       spine as the only way north and south on Metal2 and Metal4. About
       1,400 nets crossed the busiest macro row on about 1,640 tracks, global
       routing left 410 units of overflow and detailed routing stopped at
       40,641 violations.
     - serious
     - The banks stand upright in four columns whose pin edges face two logic
       strips of 371 um, and the lane buses cross between the strips over
       the middle columns on Metal5 and in the gaps between bank rows.
     - global route of both arrangements compared (runs/floorplan-strips.rst),
       the floorplan check (``make check-floorplan``, with its self-test)
   * - LF-2
     - The own clock-tree script gave ``clk_core`` at most 2.632 ns on the
       routed database, while the sign-off clocks check put the port
       registers at a mean of 3.294 ns and up to 4.367 ns, and the port
       skew at 1.07 ns against 0.5 ns.
     - serious
     - The own script reads the functional mode's constraints (drivers and
       5% derates) on extracted wires scaled to their maximum. The rest of
       the difference was the script itself: ``extract_parasitics`` alone
       leaves the timer without wires, so the script timed pins only. It now
       writes the extraction as SPEF and reads it back, and refuses a design
       whose clock nets carry no wire.
     - ``make clock-tree-report`` beside sign-off's parasitics of the same
       database (runs/clock-tree.rst): mean 2.935 ns against sign-off's
       latency of 2.912 ns, latest pin 3.452 ns against 3.416 ns; self-test
       case ``no_wires``. After the repair stage's port buffer, leaf splits
       and gate balance (runs/route-eco.rst, ninth run): 2.687 ns and
       0.466 ns by the own script, port spread 0.261 ns by sign-off
   * - LF-3
     - Hold and antenna repair could not run on global routes with overflow,
       and hold repair on the global routes reroutes the whole grid for each
       buffer, so hold stood at -0.800 ns on the first GDS.
     - serious
     - Hold is repaired after the tree and again on the routed database, on
       extracted wires, in two stages of the flow (``route_eco.tcl`` and
       ``route_timing.tcl``) that reroute only the changed nets. Antennas are
       repaired after detailed routing.
     - sign-off slack and antenna checks on the final database: both pass
       on the ninth repair-stage run's GDS (hold +0.031 ns, no antenna net;
       runs/route-eco.rst), and on the GDS of the timing stage after it
       (hold +0.070 ns, second run; +0.075 ns, fourth run;
       runs/route-timing.rst)
   * - LF-4
     - The 16-bit conflict counters' wrap was not simulated, and the plan
       did not say what scan shift does to the SRAM contents.
     - minor
     - Bench run ``ring_counters`` takes the counters of slots 3, 2 and 1
       through their wrap, and bench run ``counter_wrap_slot0`` that of
       slot 0. The Scan chapter says the contents are undefined after a scan
       load.
     - bench run ``ring_counters``, which fails on a copy whose counter
       saturates; ``make counter-wrap-slot0`` and its self-test

Review of the upright-bank floorplan
------------------------------------

The new Floorplan chapter was reviewed by reading it against the
requirements, with the kit's views for figures, before the long runs. Nothing
was run for the review. The failing cases below are the reviewer's, and the
last column says how each is answered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The plan's wire budgets (1.2 mm in C0, 1.1 mm in C1) cannot both hold
       for slot 0: from its window in the north band to bank 13's pins is
       2.72 mm, and the farthest ``A_MEN`` is 1.33 mm from the best point in
       strip 1.
     - serious
     - No change to the windows. The budgets in mm were estimates, and the
       timed paths decide. At placement at 7.52 ns, slot 0's worst input path
       has +0.338 ns and the worst slot path +0.275 ns, and the request to
       macro paths are not among the ten worst.
     - placed timing at 7.52 ns (runs/floorplan-strips.rst) and sign-off
       slack on the final database
   * - FP-2
     - With each read register beside its ``A_DOUT`` pin, the farthest is
       1.38 mm from the return multiplexers, against 1.2 mm planned for C3.
     - minor
     - Left to the placer, which weighs the C2 and C3 paths by their slack.
     - sign-off slack
   * - FP-3
     - Launch and capture clocks part near the entry, so up to 2 ns of tree
       is not shared and 5% derate costs 0.14 to 0.20 ns, more than the
       0.10 ns allowed in the budget.
     - minor
     - Sign-off times the derate on the real tree, and the setup margin of
       0.3 ns covers it.
     - sign-off slack with 5% derates
   * - FP-4
     - The grid's stripe pitch was not stated. At 75.6 um a ``VDD`` stripe
       can miss the short ``VDD!`` straps of a bank, and the via stacks'
       landing pads block about 60% of the Metal5 tracks over a column.
     - minor
     - The chapter now gives the stripes and counts what they reach, and
       the Metal5 figures count the pads. The regular stripes miss the
       short ``VDD!`` straps of the west column's four banks, which then
       take ``VDD!`` through their four full-length straps only (about
       3 mV); the grid adds a ``VDD`` stripe over that band, which leaves
       about 0.3 mV in the stacks and straps.
     - sign-off grid and IR checks
   * - FP-5
     - 0.19 mm2 of AXI cells at 50% density need 0.38 mm2, more than the
       northern 250 um of the strips.
     - minor
     - The figure is corrected to about 460 um of both strips.
     - placement picture of the run record
   * - FP-6
     - The bank's grant also opens its ``A_CLK`` gate, whose setup and early
       clock leave 5.90 ns of C1 rather than 6.03 ns.
     - minor
     - The gate enable is a timed path without exception, so sign-off
       checks it.
     - sign-off slack, gating checks
   * - FP-7
     - The Units table still placed units in the spine and channels.
     - minor
     - The table now places them in the strips.
     - this specification

Changes after RTL freeze
------------------------

The cases below were raised after RTL freeze and are entered here in the
same form as the findings above. RF-1 came from the idle-power script on the
routed netlist, and its fix would change the clock structure. RF-2 came from
the sign-off tool's mutant draw and changed only the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - With both clocks running and no requests, standard-cell power on the
       routed netlist with its clock tree was 17.3% of full load against the
       limit of 15%. On the tree of the upright-bank floorplan the split by
       class put 10.7 of 12.2% (placement estimate) in the trunk above the
       register groups' gates, which keeps toggling while the block is idle.
     - serious
     - Tried and withdrawn: one gate at the root for the core datapath and
       one for the AXI slave passed the bench, coverage, mutants and a
       simulation assertion on every gate below, but the tree builder then
       gave 4.27 ns of insertion and 1.13 ns of skew against 3.0 ns and
       0.6 ns (runs/idle-unit-gates.rst). The RTL stays as frozen, and the
       idle figure stays open while it is over 15%.
     - the idle-power script on the final database, split by class
   * - RF-2
     - Two mutants of the default draw survived: #107, ``|load_c2`` stuck
       at 1 in the C2 busy flag, and #29, ``~rst_n`` inverted in the C3 gate
       enable. Both hold control-pipeline clock gates open in idle cycles,
       where the registers behind them reload the values they hold. No port
       changes, so no bench run failed, and a gate left open in idle would
       have raised idle power unnoticed.
     - minor
     - No RTL change. The bench run ``idle_gates`` holds idle windows after
       power-up, traffic, a core reset in mid-traffic and a ring reset, and a
       probe bench fails it when a clock gate other than the snapshot pair
       pulses in a window, or a bank clock pulses in core reset. The
       sign-off tool's benches may not reach inside the design, so its draw
       still counts both mutants as survivors.
     - ``make idle-gates`` in CI, and ``make idle-gates-selftest``, which
       fails on a copy of the RTL with each mutant (run record Mutants of
       the RTL)

Review of release 1.0
---------------------

Release 1.0 was read again as a chip team would receive it. The base revision
stood, and the cases below kept the 133 MHz revision from being a hand-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - ``make views VIEWS_VARIANT=eco`` wrote the ECO's SDC view, and the
       Liberty models timed under it, with ``clk_core`` at 7.8125 ns, since
       the views never passed the ECO's period.
     - serious
     - Each revision's views are built at its own period, from
       ``make signoff``, and redone when the period changes.
     - ``make views-period`` on both revisions' views, and its self-test
       in CI
   * - RV-2
     - Each ECO round's first detailed route routed every signal net again,
       clock nets included, as a workaround for DRT-1010 on wires that the
       router misread.
     - serious
     - The router reads the wires that it wrote itself, so the round keeps
       them and routes only the nets that it changed. Wires in any other
       form are written again in the router's own form first
       (``eco/wire_paths.py``). The router's repair iterations still gave 3
       clock nets and 140 other nets new wires; that miss is listed.
     - ``make eco-wire-diff`` on the ECO's database, and
       ``make wire-paths-selftest``
   * - RV-3
     - The ECO configuration's frozen table holds only TopVia1 and
       TopMetal1, while the specification freezes the macros, pins, the whole
       grid and the clock tree with its gates.
     - moderate
     - The frozen table holds all that the sign-off command can hold on a
       database whose signal wires change. An own script compares the rest.
     - ``make eco-frozen-check`` and its self-test
   * - RV-4
     - The ECO closed at +0.036 ns at 7.52 ns, while the specification
       planned the ECO from a 0.3 ns base margin that the build did not
       keep (its timing stage repairs to 0.15 ns).
     - serious
     - The specification now states the base's margin as built and derives
       the ECO's margin, 0.32 ns (Base revision and ECO); the round aims at
       it and reaches +0.220 ns by its own extraction, a miss that is
       listed.
     - ECO rounds (runs/eco-rounds.rst) and ``scripts/margin_terms``
   * - RV-5
     - The integration notes gave the block the whole 3% static IR-drop
       limit, which the statement of work sets per rail across the chip.
     - moderate
     - The notes share it out (0.5% for the block, 2.5% for the chip) and
       state what the chip's fill must respect over the block.
     - Creede-TCM integration, Supply and Metal fill
   * - RV-6
     - Surviving mutants #107 and #29 of the sign-off tool's draw hold
       control-pipeline clock gates open in idle cycles, a power fault that
       no bench run caught.
     - minor
     - No RTL change: a bench run holds idle windows and a probe bench
       fails it when a gate pulses there (RF-2 above).
     - ``make idle-gates`` in CI, and ``make idle-gates-selftest``

Review of revision dma4
-----------------------

Revision dma4 lowers the DMA wait limit from 8 to 4. As first reviewed,
``dma_first`` was taken from bit 2 of the wait counter in place of bit 3,
and in the routed database its loads moved from bit 3's register to bit 2's.
The form built after DM-4 keeps it on bit 3. The cases below were worked
by hand from the statement of work, the specification, the interface chapter
and the RTL, with cell names, placements and wire lengths read from the ECO's
final netlist and DEF and delays from the kit's slow Liberty. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DM-1
     - The statement of work says that the DMA port is granted after eight
       stalled cycles, and it names two revisions, the base and the 133 MHz
       ECO. Take a DMA write beat to banks 6 and 7 while slot 0 reads bank 6
       in every packet. Lane 9 is granted in cycle 1 and lane 8 is refused in
       cycles 1 to 4. Revision dma4 grants lane 8 in cycle 5 and stalls slot
       0 there, where the statement's rule grants it in cycle 9. A check
       written from the statement fails on dma4.
     - moderate
     - Revision dma4 is a third revision beside the two that the statement
       of work names, which keep the rule of eight cycles. The
       specification's section on dma4 and the README say that it departs
       from that rule.
     - bench run ``dma_split_grant`` of the patched testbench, with the
       forced grant in the fifth cycle (DM-3)
   * - DM-2
     - In the final netlist ``dma_first`` has no net of its own. The output
       net of bit 3, ``u_arbiter.dma_wait[3]``, has eight loads: the grant
       and stall gates ``_21910_``, ``_21969_``, ``_22786_`` and
       ``_23410_``, the buffers ``place15447`` and ``place15448``, bit 3's
       own next-state gate ``_41764_`` and the scan input of
       ``u_dma_lane.head_addr[8]``. No load is an increment enable. Synthesis
       dropped the ``~dma_first`` term, because a held beat with
       ``dma_first`` set always completes, so the counter counts every cycle
       with a beat held and is cleared by the completion. A rewire that
       moves every load of the net also moves the scan input. The chain then
       runs from bit 2 straight to ``head_addr[8]``, a pattern shifted
       through it leaves one shift early, and bit 3 is no longer observed.
     - moderate
     - The rewire was to name its six pins and keep ``_41764_`` and the
       scan input on bit 3. The revision as built moves none of bit 3's
       loads (DM-4), so its scan chain is the ECO's.
     - ``make scan-shift-sim`` on the dma4 final netlist, and the
       equivalence check of the dma4 sign-off
   * - DM-4
     - Bit 3's register is ``sg13g2_sdfrbpq_2`` and bit 2's
       ``sg13g2_sdfrbpq_1``. The ``dma_first`` net has 705 um of wire and
       about 0.15 pF with its pins, which by the slow Liberty the X1
       register drives 0.26 ns later than the X2 one (0.98 against
       0.72 ns, with 0.94 against 0.48 ns of slew). Its paths reach the
       ``stall`` output, the bank grants and the slot gates, and the
       revision allows no cell change. Built so, the change cost 0.04 ns of
       setup slack with the neighbouring wires free and 0.09 ns with every
       other wire held (+0.130 ns against the ECO's +0.220 ns).
     - moderate
     - ``dma_first`` stays on bit 3. Input C of the carry gate ``_41372_``,
       the NAND of bits 0 to 2, moves from bit 2 to bit 0, so bit 3 sets
       when the count leaves 3 and bit 2 never sets. The RTL patch keeps
       ``dma_first = dma_wait[3]`` and steps the counter from 3 to 8.
     - The dma4 sign-off's slack check, and its equivalence check with the
       patched RTL
   * - DM-3
     - The testbench holds the limit of 8 in two checks. Run
       ``dma_split_grant`` expects a slot 1 store to the free word to
       survive when it is granted in cycle ``forced - 7`` or later, because
       the free lane was granted in ``forced - 8``. In dma4 the free lane is
       granted in ``forced - 4``, or in ``forced - 3`` when the store takes
       its bank in that cycle. A store granted from ``forced - 7`` to
       ``forced - 4`` is then overwritten by the DMA word, and the run fails
       on a correct design at four points of each sweep. Task
       ``forced_grants`` counts forced grants less than nine cycles apart as
       errors, and in dma4 they come every five cycles, so
       ``counter_wrap_slot0`` fails too.
     - moderate
     - A testbench patch in ``eco/dma4`` takes the limit as one parameter.
       The free lane is granted in ``forced - limit``, a store survives from
       ``forced - limit + 1``, and forced grants are at least ``limit + 1``
       cycles apart. The comments that say eight and ninth, and the run
       length of about 590,000 cycles, are restated.
     - bench run ``dma_split_grant`` in the dma4 sign-off, and
       ``make counter-wrap-slot0`` on the dma4 copy

These cases were worked on dma4 with a correct outcome: every row of the
ordering table (three lead packets put the forced write between the slot 0
store and the slot 1 load, which reads the DMA data, and two leave slot
order), both done masks with a beat's banks granted in cycles 1 and 5,
back-to-back beats and a beat after a forced one (each starts at 0), a core
reset and an idle AXI side in mid-wait, a disabled bank, the ``stall`` term,
the DMA state gate (the count is 0 whenever no beat is held), and, in the
form first reviewed, bit 3, which no reachable state sets or needs. With a core lane on one of the beat's
banks in every cycle, a forced grant now comes every five cycles and costs
one stall cycle, so the DMA floor rises from one beat in 9 cycles to one in 5
(118 to 213 MB/s at 133 MHz) and the core keeps 4 of every 5 cycles, 3.2
slot accesses a cycle with four-slot packets against 3.56 at the base. A
packet still loses at most one cycle to forced grants, since they are at
least five cycles apart and a packet lasts at most four, so loads leave by
``t+9`` as before.

DM-4 was raised in the review as a risk that had to be timed, and the runs
of the change then showed it (runs, dma4 record).

The revision must give its own figure wherever a document or test states the
limit: the statement of work's arbiter rule (DM-1), the specification's
Arbitration and DMA section and its ``counter_wrap_slot0`` row and run length
(about 330,000 cycles in dma4), the interface's Arbitration section and the
ordering row on a core lane and a DMA lane, the integration notes' DMA port
section, the arbiter's header and ``dma_first`` comments, the model notes
(wait limit of ``arbiter.m`` and findings 1, 2 and 5), the limits in
``creede_tcm.py``, ``arbiter.m`` and the DR-3 and DR-6 model tests, the
testbench checks of DM-3, and the older arbiter of the stall proof if that
proof is run on the revision. The DR-3 and DR-6 rows above record the base
revision and stay as they are.

Review of the ring crossings
----------------------------

The crossings between ``clk_ring`` and ``clk_core`` were worked again with
``clk_core`` stopped, ring reset pulses between core edges and updates on
the reload edge. The cases below were found by simulation at the block's
ports and by reading the crossings, after layout. RC-1 and RC-2 change
memory contents without any sign to software, since the ring reads back
enables that the core does not use. The fixes are in ``tcm_ring`` and
``tcm_event_sync`` (Creede-TCM specification, Clock-domain crossings).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - After a ring reset, updates to 0xFFFF and then 0xFFDD (banks 1 and
       5 off), then ``rst_ring_n`` low for 3 ns, starting 0.1 ns after a
       core edge. A capture reads 0xFFFF, but the core keeps 0xFFDD, so
       loads of bank 1 return 0 and stores to bank 5 are lost for as long
       as the run goes on. The same with ``clk_core`` stopped during a long
       ring reset. The core sampled the pin as a level, which no core edge
       saw, and the reset returned the toggle to 0, so after an even number
       of updates nothing changed.
     - serious
     - The ring domain's reset clears a catcher flop in the core, which
       stays clear until the core clocks it and is carried in by two
       flops. While it is low the core holds its copy at 0xFFFF.
     - bench run ``ring_reset`` (a pulse between edges, and a long pulse with ``clk_core`` stopped)
   * - RC-2
     - Enables 0x13F1 in force, ``clk_core`` stopped, updates to 0x7737 and
       then 0xD97B, ``clk_core`` started. The core keeps 0x13F1, so loads of
       bank 14 return 0. The toggle flipped twice and looked unchanged.
     - serious
     - The core compares words rather than counting updates. It takes the
       synchronized word whenever two samples in a row agree and differ
       from its copy (RC-8).
     - bench run ``ring`` (one, two and three updates with ``clk_core`` stopped)
   * - RC-3
     - Counters rising, ``rst_ring_n`` low for 0.1 to 1.5 us, a capture at
       the third ring edge after the pin rises. It reads the counts of the
       start of the reset, 1.3 to 1.8 us old, with fresh set. The core's
       request stayed open through the reset, and the ring took it after.
     - minor
     - The ring reset no longer clears the acknowledge or its synchronizer,
       so the ring acknowledges each request through the reset and the core
       goes on publishing.
     - bench run ``ring_counters`` (captures from the third ring edge after long ring resets)
   * - RC-4
     - A core reset that falls while a snapshot request arrives cleared the
       ring's half of the handshake at a ``clk_core`` time, which could
       give the snapshot's clock gate a runt pulse or leave the fresh bit
       metastable. Found by reading the crossing.
     - minor
     - The core reset no longer clears any ring flop. The ring catches the
       core reset pin and, carried in by two ring flops, masks arrivals
       while it lasts.
     - the crossings check of sign-off, and bench run ``ring_counters`` (the core reset keeps the last snapshot and clears fresh)
   * - RC-5
     - The reload after core reset and the fall of ``stall`` came at the
       same edge, so the first packet could be granted with a word taken
       half-changed by an update on that edge. Found by reading the
       crossing.
     - minor
     - The enable synchronizer in the core has no reset, and the copy takes
       a whole word at the first edge out of reset, or by the sixth edge if
       an update lands near it, before the first packet can be taken.
       ``stall`` still falls at the sixth edge after the pin rises.
     - bench run ``core_reset`` (the timing of ``stall``); the torn word
       itself needs a metastable sample and is argued only
   * - RC-6
     - The ECO's own frozen-design checks let any difference through while
       signoff/pending held a row, so a moved macro or thirty rewired clock
       nets would have passed as the listed miss. Found by reading
       ``mk/checks.mk``.
     - minor
     - The listed nets are named in a generated list, and both checks fail
       on any other difference and on a listed net that did not change.
     - ``make eco-wire-diff-selftest`` and ``make eco-frozen-selftest``, with a listed miss plus one more difference
   * - RC-7
     - The idle-power figure was taken at the typical corner only, while
       the statement of work sets every target at the slow corner.
     - minor
     - The idle-power script measures at the slow corner against 15%.
     - ``make idle-power`` and ``make idle-power-selftest``
   * - RC-8
     - Enables 0x573D in force, an update to 0x573D, one core edge, then
       ``clk_core`` stopped, 0x1F39 written while it is stopped (bank 11
       on). A load of bank 11 granted in the second cycle after the restart
       returns memory data where the old word holds bank 11 off. With two
       core edges before the stop the new word is in force from the first
       cycle, and after a 3 ns ring reset followed by one to three core
       edges and a stop, an update written during the stop is in force from
       the first or second cycle in place of 0xFFFF. A toggle or request half
       through its synchronizer at the stop completed after the restart and
       loaded the live held word, and while the ring-reset catcher was low
       every load took it too.
     - minor
     - Each bit of the held word has its own synchronizer, and the core
       takes a synchronized word only when the sample before agrees with it,
       so every word it takes was held two edges earlier. While the catcher
       is low the copy is held at 0xFFFF.
     - bench run ``ring`` (an update followed by one and by two core edges
       before the stop) and run ``ring_reset`` (a 3 ns ring reset followed
       by one and by three), each with an update while the clock is stopped

Antennas at the SRAM pins
-------------------------

The kit's antenna rules were measured on the GDS of release 1.4's fifth
layout with the metal and gates inside the macros, counting a driver or a
diode only from the layer that joins it to the gate. Five SRAM address
nets stood at 230 to 254 on Metal4 against 200. The flow's
``check_antennas`` judges a macro pin by its LEF figures and does not see
the macro's own wire, and the kit's antenna deck counts a diode joined
through any metal for the whole net. The fixes are in the flow
(Creede-TCM specification, Floorplan). AN-2 and AN-3 were found on a GDS
written from the route stage's database of release 1.5's layout, by the
stricter copy of the deck that ``make antenna-strict`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AN-1
     - Long address nets into the SRAMs, whose drivers joined them only on
       a higher metal: 230 to 254 on Metal4, with up to 44% of the limit
       in the macro's own wire. Any SRAM input can be routed so. Without
       diodes the route stage's GDS of release 1.5 read 634 gates over the
       limit, 232 of them inside the SRAMs.
     - serious
     - An ``sg13g2_antennanp`` within 40 um of every macro signal input and
       of every cell input that a macro output drives, put in at the global
       route stage and given again in the clean stage and the ECO round to
       any pin that repair left without one.
     - ``make macro-diodes`` on each final database; ``make antenna-strict``
       on each final GDS; their self-tests in ``make check-selftest``
   * - AN-2
     - Bank 6's ``A_REN`` read 230 at Metal3 with its diode 26 um from the
       pin: its wire came in by 140 um of Metal2 and 100 um of Metal3, and
       the diode joined it through a 1 um Metal4 jog.
     - serious
     - ``flow/diode_joins.py`` finds the layer at which each macro pin's
       diode joins its wire and estimates the ratio below it from the LEF
       figures; the clean stage and the ECO round route such nets again.
     - ``make antenna-strict`` on each final GDS
   * - AN-3
     - Six cell inputs at 200.5 to 203.7 by the stricter deck that
       ``check_antennas`` passed (one read 199.95 there);
       ``repair_antennas -ratio_margin 10`` left all six.
     - minor
     - A diode beside every pin whose ratio by ``check_antennas`` stands
       within 10% of its limit, in the clean stage and the ECO round.
     - ``make antenna-strict`` on each final GDS
