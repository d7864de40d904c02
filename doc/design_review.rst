Design review
#############

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second reading of the plan added rows 16
to 18, and a reading of the routed design, its documents and run records
added rows 19 to 24. A reading of release 1.0 for power and area, and of its
release documents, added rows 25 to 38, and the bank arbitration of release
1.2 added rows 39 to 46. Each row gives the failing case, its severity, the change
made, and the bench run or flow run that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two misses in one engine on consecutive edges both take the
       look-ahead free entry, so one entry joins two lists and the last free
       entry is given twice without an overflow.
     - High
     - One allocation per engine per cycle. The search leaves out the entry
       taken in the current cycle, and overflow is decided on that masked
       map.
     - ``overflow`` (back-to-back misses after reset and with one entry
       left, and takes in the cycle after an answer), ``latency`` (the
       youngest walker's miss beside older walkers' misses), pipeline model
   * - 2
     - An overflow or an uncorrectable head-table word writes nothing back,
       so its bin stays in flight and the unit hangs.
     - High
     - A request that writes nothing leaves the in-flight set when its
       result enters the merge.
     - ``overflow``, ``ecc`` (a request to the same bin after each),
       pipeline model
   * - 3
     - Round-robin port picking lets a post overtake an earlier header of
       the same bin behind a full window.
     - High
     - Pick the older port head, headers first on a tie. A younger request
       passes a blocked one only if no request buffered in that port has
       its bin.
     - ``ordering``, the random runs compare results in handshake order
   * - 4
     - All traffic on one context falls in one bin and is serialized, far
       below one request every two cycles.
     - High
     - None in hardware. The specification states that the sustained rate
       holds for requests spread over bins, and gives the single-bin rate.
     - ``workload`` and ``single_bin``
   * - 5
     - Write-backs ahead of reads seldom pair, so random bins sustain only
       0.52 requests a cycle.
     - Medium
     - Reads go first. A cycle writes when no read is eligible, when two
       waiting words fall in different SRAMs, or when four words wait.
     - ``workload`` (the rate; paired write cycles are not visible at the
       ports and are not printed)
   * - 6
     - With bank ``e[9:8]``, the first 256 entries all fall in bank 0.
     - Medium
     - Bank ``e[1:0]``, row ``e[9:2]``.
     - ``latency`` (one long walk a walker in one engine)
   * - 7
     - With ``res_ready`` low, a hit can leave the merge before the stored
       result that it matched.
     - Medium
     - Each engine's results leave the merge in completion order.
     - ``backpressure``
   * - 8
     - One more register at the head-table capture or the walker address
       makes a head hit 11 cycles or a walker step 4.
     - Low
     - The dispatch register captures the SRAM output, with the decode before
       it. No flop sits between the next-pointer register and the bank
       address pins.
     - ``latency`` (``head_hit_cycles`` and ``entry_step_cycles``)
   * - 9
     - A corrected error in the word that is not written back is counted on
       every read, and a second upset makes it uncorrectable.
     - Low
     - A corrected word is always written back.
     - ``ecc`` (the counter reads 1 after two hits)
   * - 10
     - With a plain fold, contexts that differ only above bit 10 all land in
       engine 0 and one SRAM.
     - Medium
     - An XOR hash in which every bin bit depends on four context bits,
       some above bit 4.
     - ``wildcards`` (prefix contexts, results per engine), model tests
   * - 11
     - A core reset during an APB access returns stale data with OKAY, or
       its late acknowledge completes the next access.
     - Medium
     - Core reset at least 20 ns with both clocks running. The read-data
       register has no reset, and a new request waits for the acknowledge to
       fall.
     - ``core_reset`` (every cycle offset of an access), ``apb_reset``
   * - 12
     - The bridge serves core registers during the head-table clearing, so
       an injection write can corrupt a bin.
     - Medium
     - Core-register accesses answer ``PSLVERR`` until the clearing ends.
     - ``registers``, ``core_reset``
   * - 13
     - About 260 engine pins on M4 do not fit a 12 um gap in the inner bank
       column.
     - High
     - The gap is sized from the pin list.
     - Engine floorplan and placement, the floorplan check in CI
   * - 14
     - Clocking SRAMs 50 ps early at SS leaves little hold margin at FF and
       spends half the skew budget.
     - Medium
     - A written skew budget and delay cells for the hold. Hanging the SRAMs
       one level early clocked them up to 120 ps ahead of their flops in the
       routed engine, so each SRAM gets a leaf buffer of its own and is
       balanced with its flops.
     - Runs *Engine, SRAM clock pins* and *Clock report of both levels*,
       hold at FF in sign-off
   * - 15
     - The sensor and its halo fill the die center, so the clock root and
       trunk cannot be there.
     - Medium
     - Root placed outside the halo, trunk routed round it.
     - Top floorplan, run *Clock report of both levels*, the halo check
   * - 16
     - Result slots freed at write-back let twelve results meet six places
       under back-pressure, and results are lost.
     - High
     - A result slot is released only when its result leaves the engine's
       result queue for the result register.
     - ``backpressure``, pipeline model
   * - 17
     - Engines never wait to respond, so a shared four-word write-back
       buffer can receive five words and lose one.
     - High
     - Each walker owns storage for its two possible words, reserved at the
       head-table read.
     - ``workload``, ``ecc``, pipeline model
   * - 18
     - An asynchronous reset reaches synchronously reset flops at different
       edges, so a half-reset request or result can be taken.
     - Medium
     - Two plain flops follow each reset synchronizer, and every reset and
       ready gate is driven from the last one.
     - ``core_reset``, ``apb_reset``
   * - 19
     - A master that drops ``PSEL`` in the wait states of a core-register
       access leaves the bridge's answer flag set, and every later core
       access returns the answer of the one before it until a reset.
     - Medium
     - The bridge keeps a flag for the access that owns the handshake. An
       abandoned access loses its answer, and the next access waits for the
       handshake to end. ``PRDATA`` is 0 with ``PSLVERR``.
     - ``registers`` (abandoned accesses and long setup phases, marked as
       illegal master sequences)
   * - 20
     - A lone list word waits for its write while reads stay eligible. Behind
       a run of overflows and uncorrectable words on other bins, which write
       nothing, its bin stays in flight and a request to it starves.
     - Medium
     - A staged word forces a write cycle after 32 read cycles.
     - ``overflow`` (a request behind a waiting word during a run of
       overflows and errors), pipeline model
   * - 21
     - The layouts have no spare cells and no decap, so a fix after tape-out
       needs new base layers.
     - Medium
     - Spare clusters of 22 cells, about 1% of each level's cells, on the
       engine's spine and in the top's center column, placed before the
       clock tree. Decap fills the row gaps ahead of detailed routing.
     - Floorplan check (spare flops off the chains), sign-off of both levels
       (structure, equivalence, crossings, DRC and LVS with the spares and
       decap in place)
   * - 22
     - The run records cite the layout of a commit that is not in the
       history, and the documents give figures of older runs.
     - Low
     - Every figure names its run and a commit on the main line, and the
       documents carry the figures of the fifth sign-off.
     - Run record *Fifth sign-off of both levels*
   * - 23
     - The specification still plans 22,000 cells an engine and 14,000 at
       the top.
     - Low
     - The planned size is corrected from the measurements, with the top's
       flop breakdown and the routed cell count of the unit.
     - Specification, section *Size*
   * - 24
     - Each own check was seen to fail once by hand, so its failing input
       cannot be repeated.
     - Low
     - Each own check has a planted fault in the sign-off configuration of
       its level.
     - The sign-off's ``faults`` check
   * - 25
     - No register has a clock gate. All 23,442 flops of the unit are clocked
       in every cycle and hold their value through a feedback multiplexer,
       so registers and clock tree draw 6.99 of the engine's 8.05 mW of
       cell power, though the result queues, order windows, write-back
       words and the free map hold their value in over 98% of cycles.
     - Medium
     - Synthesis puts an ICGx1 gate on every group of 8 or more bits with
       one enable. The free map loads a group of 32 entries only when the
       candidate or a released entry lies in it, and a bank's capture
       register loads only after a read.
     - Sign-off power of both levels, ``make report-gating``, run record
       *Power and repair of release 1.0*
   * - 26
     - A clock gate that stays closed in scan shift stops its flops, and
       the chain breaks there.
     - High
     - The test enable of every gate is driven by ``scan_en``, joined when
       the scan flops are swapped in.
     - ``make check-scan-flush`` (every chain of the routed unit), sign-off
       structure
   * - 27
     - A gate on a synchronizer, a reset synchronizer, an APB-domain
       register or a register whose enable comes from the other clock
       domain can glitch or sample the enable across the domains.
     - Medium
     - Synchronizers have no enable and get no gate. The APB-domain
       registers, and the core registers whose enable reads the held APB
       access (``pause``, ``inject_mask``), keep their multiplexers by a
       list in ``designs/``.
     - ``make report-gating`` (no gate in the reset synchronizers and the
       sensor interface), sign-off crossings
   * - 28
     - A gate's clock arrives ahead of its flops' clocks, so its enable has
       less time than the same logic into a flop had.
     - Medium
     - The gate's setup and hold come from its Liberty view and are timed
       in both modes at every corner. The gates stay on LVT.
     - Sign-off slack of both levels (func and shift at SS, TT and FF),
       flat timing
   * - 29
     - With the top's tree built on named nets, each gated net got a tree
       of its own that was not balanced with the rest: 161 ps of skew and
       6,251 hold cells.
     - High
     - The gates stay sinks of the top's tree. Each drives at most eight
       flops, and the tree builder counts the time behind a gate.
     - ``make layout-clocks`` (insertion and skew to every flop and SRAM),
       sign-off clocks
   * - 30
     - Chains stitched by place alone join flops behind different gates in
       most links, and their skew made 5,167 scan inputs need hold delay at
       the top.
     - Medium
     - A chain takes the flops behind one gate in a row.
     - Hold cell count of the top, ``make check-scan-flush``
   * - 31
     - A gate latch that starts unknown can hold its flops unknown past
       reset.
     - Medium
     - Reset joins every gate's enable, since each reset is synchronous,
       so the latch opens in the first cycle of reset.
     - ``make check-xprop-gates`` (four-state run of the routed netlists
       with the gate latches unknown at start), sign-off gatesim
   * - 32
     - Hold repair aims 15 ps past the 8 ps uncertainty and setup repair
       10 ps past the clock, and no record says why. Of the 9,098 hold cells
       of 1.0 most buy only the last 5 ps of that margin.
     - Medium
     - A hold margin of 8 ps, from the slack that routing and extraction
       took from hold-repaired paths in 1.0 (7.8 ps at the top), and no
       setup margin.
     - Run record *Power and repair of release 1.0*, sign-off slack
   * - 33
     - The engine's setup slack fell from +90.1 ps to +51.9 ps when the spare
       cells and decap went in, and no run compared the paths.
     - Low
     - The spares, not the decap, moved it. Legalizing the clusters shifted
       most cells slightly, and setup repair with its 10 ps margin then sized
       the walker input paths to RVT. No path runs through a cluster, so the
       spares stay where they are, and the repair keeps no margin.
     - Run record *Engine slack and VSS drop with spare cells and decap*,
       engine sign-off slack
   * - 34
     - The engine's VSS drop rose from 0.36% to 0.48% of its 0.5% share, and
       the spares and the decap were not measured apart.
     - Low
     - The spares' flops regrouped the tree, which put a leaf buffer on the
       east edge past the last M5 strap. With the clock gates the drop is
       0.21%, so the grid stays as it is. M5 straps at an offset of 2.7 um
       gave 0.26% on the layout of 1.0.
     - Run record *Engine slack and VSS drop with spare cells and decap*,
       engine sign-off IR
   * - 35
     - A clone of the repository holds no tag, yet the README and the
       release notes told the user to clone at ``v1.0``.
     - Low
     - Each release is named by its commit wherever a build is described,
       and the release notes list the releases with their commits.
     - *Release notes*, table of releases
   * - 36
     - The release run took 102 minutes here and 248 minutes on a slower
       machine, and no document said what a machine needs.
     - Low
     - The README says that the time depends on the machine and gives the
       peak memory and the load of the whole sign-off run of 1.1.
     - Run record *Sign-off of release 1.1*, README
   * - 37
     - A clock gate in the netlist stands for an enable of the RTL, so an
       equivalence proof that takes gates as plain cells, or a gate that the
       layout copies, can leave a netlist unproved against its RTL.
     - Medium
     - The equivalence job reads the hints of synthesis and takes each gate
       for the enable of its flops, and the layout copies no gate.
     - ``make equiv-engine``, sign-off rtl and equiv of both levels
   * - 38
     - A metal-only ECO on the gated design may meet a spare flop on a gated
       clock or a change that needs a gate, which the spare clusters lack.
     - Low
     - The spare flops hang on ungated leaves. The ECO stage was tried once
       on a copy of the gated engine, and a register that an ECO adds keeps
       a feedback multiplexer from spare gates (listed as open).
     - Run record *Engine ECO trial with clock gates*
   * - 39
     - With writes first and then the oldest walker, three walks that read one
       bank take its port in a fixed turn, and a fourth walker on that bank
       waits until they leave it. In 1.1 a head hit beside three walks of 63
       entries waited 165 cycles.
     - High
     - Each bank grants writes first and then the walker whose last grant is
       the oldest, with one order register for each pair of walkers, so each
       other walker passes a waiting one at most once. Allocation and
       responses keep the age order.
     - ``bank_contention``, the assertion ``bank_wait_bound`` in every RTL
       run, protocol model ``tmu_bank_order`` (run record *Bank port wait*)
   * - 40
     - A flag for each walker that lost its last request, ranked above the
       age order and ordered by age among flagged walkers, still starves a
       walker. Four older walkers on one bank are granted at cycles 0, 1, 2
       and 3. Each asks again three cycles after its grant, loses once to the
       flagged walker older than the fifth, and is granted the cycle after, so
       the bank is taken every cycle and the fifth walker never reads.
     - High
     - The order is kept by the last grant, not by the age of the walk, so a
       walker granted once falls behind every walker that waits.
     - Reasoning on the worked case. The protocol model checks the rule that
       was built, not this one.
   * - 41
     - The bound of a read depends on how soon a walker that ended a walk can
       write again, since writes go first. With no gap between walks, four
       walkers could write a bank in turn.
     - Medium
     - The specification derives the gap from the pipeline (a response must
       reach the top before the walker is given a new request), and the
       protocol model proves the bound with gaps of 4 and 6 cycles at four and
       five walkers. At five walkers a gap of 4 leaves the wait unbounded.
     - Protocol model ``tmu_bank_order`` (section *Bank order* of the protocol
       models)
   * - 42
     - The change of row 39 built as a metal-only ECO misses setup at SS, by
       144.9 ps and then 230.0 ps, because the spare clusters stand in one
       column 11 to 44 um from the crossbar with two flops each and size-1
       drivers.
     - High
     - Release 1.2 is a new layout of the engine in the same outline, pin map,
       engine pins and port budgets. The shortfall by cell type and distance
       is recorded.
     - Run record *Engine, bank order as a metal-only ECO*, engine sign-off
   * - 43
     - The new layout came out 2.3% larger than the engine of 1.1, because the
       setup repair's sizing pass after the tree took nothing back this time.
     - Medium
     - After the tree the engine gives setup slack past 30 ps back to area and
       power.
     - Engine sign-off (cell area and power)
   * - 44
     - The sign-off allows twelve bench runs, and the new run would be the
       thirteenth.
     - Low
     - ``ecc`` and ``alarm`` share one run, the second after a reset of both
       clock domains and of the bench's state, and print what they print
       alone.
     - Bench check of both levels
   * - 45
     - Walks of 64 entries spread the 1.1 wait over their entries (192 cycles,
       6 cycles an entry), so a limit per entry does not fail them.
     - Medium
     - ``bank_contention`` adds a head hit beside three long walks on one
       bank, which fails on 1.1 (165 cycles for one entry).
     - ``bank_contention`` (run record *Bank port wait*)
   * - 46
     - With eight walkers and writes first, a schedule that the walker rules
       allow makes a read wait 38 cycles, above the 28 that the RTL asserts,
       and the model finds no bound for six to eight walkers within its time
       limit.
     - Low
     - The engine takes four or five walkers and stops elaboration at any
       other count. Writes ordered like reads gave a bound of ``WALKERS`` - 1
       in a trial of the model, independent of the gap.
     - Protocol model ``tmu_bank_order`` (*Protocol models*, *Bank order*)
   * - 47
     - The walkers' wait bound came from the package's walker count, so an
       engine elaborated with another count asserted 16 cycles, and at eight
       walkers a legal contention fired the assertion.
     - Medium
     - Each walker takes the engine's ``WALKERS`` and asserts
       4 (``WALKERS`` - 1) cycles; the bench runs the engine at each allowed
       count.
     - ``make sim-walkers`` (run record *Walker count*)
