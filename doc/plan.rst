Clearwater-TMU specification
############################

The Clearwater-TMU is the MPI match unit of a 400G NIC. It matches incoming
message headers against posted receives, and posted receives against stored
unexpected messages. A request is hashed on its context to one of 2,048 bins.
The two list words of the bin are read from two head-table SRAMs at the top,
and one of four match engines walks the bin's list. The engine unlinks the
first entry that matches in posting order, or appends the request to the
other list of the bin. The result goes to the DMA engine.

The unit is built in ASAP7 at 937.5 MHz. The top level ``tmu`` holds four
copies of one hardened partition, ``engine`` (module ``tmu_engine``, instances
``u_engine0`` to ``u_engine3``), two head-table SRAMs and the ``pvt_sensor``
black box. The ports and registers are specified in the interface document
(*Clearwater-TMU interface*). This document gives the design behind them.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``tmu``
     - Top level: front end, ordering, head tables, result merge, APB
       registers, sensor interface
   * - ``engine``
     - Hardened partition ``tmu_engine``, placed four times
   * - ``clk``
     - Core clock, 937.5 MHz (1.0667 ns), six times the 156.25 MHz port
       reference
   * - ``apb_pclk``
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``func``
     - Functional mode
   * - ``shift``
     - Scan shift mode, ``scan_en`` at 1, both clocks at 100 MHz

The engine sees only ``clk``. Every flop resets synchronously from its own
domain's reset pipeline, because no ASAP7 scan flop has an asynchronous
clear.

Resets
------

Each reset is asserted asynchronously and released synchronously by a
``tmu_reset_sync`` instance: two flops with an asynchronous clear, followed by
two plain flops. The plain flops align assertion as well as release to the
clock, so every synchronous reset and every ready gate sees the reset at the
same edge. The clear flops are the only asynchronous flops in the design and
stay out of the scan chains.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Reset input
     - Drives
   * - ``u_core_reset``
     - ``clk``
     - ``rst_n``
     - Every core-domain flop, the engines' ``rst_n``
   * - ``u_apb_reset``
     - ``apb_pclk``
     - ``apb_presetn``
     - The APB bridge, the APB-domain registers and the sensor controls
   * - ``u_core_reset_apb``
     - ``apb_pclk``
     - ``rst_n``
     - The bridge's view of the core reset

A core reset alone drops every request in flight, every waiting request and
result and every stored entry, and returns the core registers to their reset
values. When it is released, the head tables are cleared by writing the empty
list word to all 2,048 addresses of both SRAMs, one address a cycle. The
ports stay not ready, and core-register accesses end with ``PSLVERR``, from
the assertion of ``rst_n`` until the clearing ends. The APB-domain registers
keep their values.

An APB reset alone returns the bridge, the sensor control and the captured
sensor codes to their reset values. A core-register access that the bridge
had started is completed by the core and not answered. The core keeps
running, and the core registers keep their values.

``rst_n`` must be held low for at least 20 ns (four ``apb_pclk`` periods)
with both clocks running, so that the bridge sees the core reset before the
core can answer an access. ``apb_presetn`` must be held low for at least
20 ns with ``apb_pclk`` running, which clears the bridge's handshake with the
core. Both resets may be asserted in any cycle and in any order.

Data formats
============

Bin hash
--------

The bin is an XOR hash of the 16-bit context. Bit ``i`` of the bin, for
``i`` from 0 to 10, is

.. code-block:: text

   bin[i] = ctx[i] ^ ctx[(i+5) % 16] ^ ctx[(i+11) % 16] ^ ctx[(i+13) % 16]

Every bin bit depends on four context bits, at least one of them above bit 4,
and the matrix has rank 11, so every bin is reached by exactly 32 contexts.
Contexts that differ only in their upper bits, as communicator prefixes do,
spread evenly over the engines and both SRAMs. The engine is ``bin[1:0]``.

Engine entry
------------

An entry is one 128-bit bank word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Context
   * - 35:16
     - Source rank
   * - 67:36
     - Tag
   * - 68
     - Any-source
   * - 69
     - Any-tag
   * - 79:70
     - Next pointer
   * - 127:80
     - Payload: the receive descriptor of a posted receive, or the message
       handle of an unexpected message

Entry ``e`` of an engine lives in bank ``e[1:0]`` at row ``e[9:2]``. A stored
header has both wildcard flags at 0.

Head-table word
---------------

A head-table word holds one list of one bin.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Head entry
   * - 19:10
     - Tail entry
   * - 30:20
     - Count, 0 to 1,024
   * - 31
     - Reserved, written 0
   * - 38:32
     - Check bits

An empty list has count 0. Its head and tail are written 0 and not read. The
all-zero word is the empty list with correct check bits, and is the word that
the clearing writes.

The check bits form an extended Hamming (39,32) code. Data bit ``d`` (0 to 31)
has the column ``col[d]``, the ``d``-th number in increasing order from 3 to
38 that is not a power of two (3, 5, 6, 7, 9, 10, ... 15, 17, ... 31, 33, ...
38). Check bit ``j`` for ``j`` from 0 to 5 is the XOR of the data bits whose
column has bit ``j`` set. Check bit 6 is the XOR of all 32 data bits and check
bits 0 to 5.

On a read, the syndrome ``s`` is the 6-bit XOR of the stored and recomputed
check bits 0 to 5, and ``p`` is the XOR of all 39 stored bits.

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``s``
     - Outcome
   * - 0
     - 0
     - No error
   * - 1
     - 0
     - Check bit 6 in error, corrected
   * - 1
     - a power of two ``2^j``
     - Check bit ``j`` in error, corrected
   * - 1
     - equal to ``col[d]``
     - Data bit ``d`` in error, corrected
   * - 1
     - any other value
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable (double error)

Head-table placement
--------------------

Head-table SRAM ``s`` holds the posted list of each bin with ``bin[0] = s``
and the unexpected list of each bin with ``bin[0] != s``, at address
``{list, bin[10:1]}``, where ``list`` is 0 for the posted list and 1 for the
unexpected list. The two words of a bin are always in different SRAMs and
are read in the same cycle.

Matching
========

A header searches its bin's posted list. A posted receive searches its bin's
unexpected list. The search runs in posting order, from the head, and stops
at the first entry whose context equals the request's and whose source and
tag equal the request's, where the posted receive's any-source flag masks the
source and its any-tag flag masks the tag. The context is always compared.
The flags are those of the posted receive, whichever list holds it, so an
engine compares with the mask ``entry.any | request.any`` and a header
request always carries zero flags.

On a hit, the entry is unlinked and freed. A hit at the head makes the
entry's next pointer the new head. A hit deeper in the list rewrites the
previous entry with the hit entry's next pointer, and a hit at the tail makes
the previous entry the new tail. The count falls by one.

On a miss, the request is stored in a free entry and appended to the tail of
the bin's other list: a header joins the unexpected list and a posted receive
the posted list. If the other list was not empty, its old tail is read and
written back pointing to the new entry. With no free entry in the engine, the
result is an overflow, nothing is stored, and the overflow counter is
incremented.

A walker stops at the first match or after ``count`` entries.

Pipeline
========

A request moves through these stages. The numbers are the clock edge at which
each stage's register is loaded, counting the handshake edge as 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Module
   * - 0
     - Input register, each port with a two-entry skid buffer
     - ``tmu_front``
   * - 1
     - Pick of the older port head, hash to bin, entry into the engine's
       window
     - ``tmu_front``
   * - 2
     - Window and in-flight check, head-table read of both SRAMs
     - ``tmu_order``, ``tmu_head``
   * - 3
     - ECC correction, then the dispatch register, which captures the SRAM
       output and is shared by the four engines with a valid for each
     - ``tmu_head``
   * - 4
     - Engine input register, walker loaded
     - ``tmu_engine``
   * - 5, 6, 7
     - Walker step: the bank latches the address, the bank wrapper captures
       the word, the walker registers the compare
     - ``tmu_walker``
   * - 8
     - Engine response register
     - ``tmu_engine``
   * - 9
     - Merge input, the engine's result queue
     - ``tmu_merge``
   * - 10
     - Result register, ``res_valid`` asserted
     - ``tmu_merge``

An uncontended hit at the head of a list returns 10 cycles after the
handshake, against the limit of 11. Each further entry adds one walker step
of three cycles. No flop sits between a walker's next-pointer register and
the bank's address pins, because a fourth register would make the step four
cycles long. A request that waits for its bin, its engine's window, a free
walker, a result slot, a bank or the head-table port adds those cycles.

Ordering
========

Requests to one bin resolve in arrival order. Arrival order is the order of
the handshakes, and a header goes first when both ports complete a handshake
in the same cycle. Results for different bins may return in any order.

The front end picks the port whose waiting request arrived first. A younger
request can pass an older one that waits for a full window only if no
request buffered in the older one's port has the same bin.

Each engine has a window of four waiting requests. The oldest request of a
window whose bin is not in flight, and not held by an older request of the
same window, is read from the head tables when its engine has a free walker
and a free result slot, and when new walks are not paused. When a window is
full, the front end stops taking requests for that engine, which stalls the
port behind it.

A request is in flight from its head-table read until its engine has
responded and every list word that it writes has been written to its SRAM.
A request that writes nothing (an overflow, or an uncorrectable head-table
word) leaves the in-flight set when its result enters the merge. Its walker
is released at the same time. Its result slot is released only when the
result leaves the engine's result queue for the result register, so no
result is ever dropped under back-pressure.

Head-table port
===============

Both SRAMs are single-ported. A cycle either reads both SRAMs for one
request, or writes one word into each of one or two SRAMs. Each walker of
each engine owns storage for two waiting words: its response's list word and
a corrected word of the other list. The storage is reserved with the walker
at the head-table read, so a word never lacks room and nothing holds an
engine back. A cycle writes when no read is eligible, when two waiting words
fall in different SRAMs, or when four or more words wait. Otherwise it reads.

A corrected error in either word is counted, and the corrected word is
written back even when the request would not write that list. An
uncorrectable error in either word ends the request with the error status,
writes nothing, leaves the bin's lists unchanged and sets the sticky error
bit. The request still passes through its engine, which answers it at once
without a bank access.

A request costs one read cycle and about half a write cycle, so requests
spread over many bins sustain about 0.63 requests a cycle. With every write
in one SRAM, the port sustains one request every two cycles. Traffic on a
single context, which is a single bin, is serialized by the arrival-order
rule and resolves one head hit about every ten cycles.

Match engine
============

Each engine holds four 256x128 banks, ``WALKERS`` walkers, a 1,024-bit
free-entry map and the list update logic. ``WALKERS`` may be 4 or 5, the
counts for which subsection *Bank arbitration* gives a bound on a bank
request's wait, and the engine stops elaboration at any other count. The
module default is 5, the count that brought the first synthesis of the engine
nearest the first estimate of 22,000 cells. Section *Size* gives the planned
size that replaced it.
Five walkers compare 5/3 entries a cycle. The bins of an engine are those with ``bin[1:0]`` equal to its number.

A walker issues a bank read, the bank wrapper captures the word one cycle
later, and the walker registers the compare in the third cycle. Each bank
grants one access a cycle, as subsection *Bank arbitration* describes. A
walker that loses waits a whole cycle. Because the banks have no write mask, a
change of one field rewrites the whole word from a copy that the engine has
just read.

The free map finds the next free entry ahead of use with a two-level search,
so the allocation path is one register deep. The engine allocates at most one
entry a cycle, and a second walker that needs one waits a cycle. The search
leaves out the entry taken in the current cycle, and overflow is decided on
that masked map. The lowest free entry is taken first, so entries taken in
order spread over all four banks.

The engine sends its response only when its bank writes have been granted,
so a later request to the same bin always reads the new lists.

Bank arbitration
----------------

A walker holds one bank request at a time, a read or a write, until it is
granted. Each bank grants writes first. Among the requests of one kind, it
grants the walker whose last bank grant, at any bank, is the oldest. The
engine keeps this bank order in one register for each pair of walkers. A
granted walker goes behind every walker that was not granted in the same
cycle, and of two walkers granted in one cycle at different banks the one with
the higher number goes first. Reset gives the same order as the age order,
the higher number first. Allocation and responses keep the age order, in which
a walker becomes the youngest when it is loaded.

The wait of a request is the number of cycles in which it is held and not
granted. A write waits only for writes. Every other walker that passes it is
then behind it, so a write waits at most ``WALKERS - 1`` cycles. A read is
passed by each other walker's read at most once in the same way, and by
writes. A walker writes only at the end of a walk: the new entry and the old
tail after a miss, or the previous entry after a hit deeper in a list, so at
most two words. A walker's next walk makes its first bank request at least
eight cycles after the last write grant of the walk before and seven after its
last read grant, because the response goes through the engine's response
register to the top, which loads the walker again no sooner than subsection
*Engine boundary* gives at ``req_walker``. The
protocol model of one bank (*Protocol models*, section *Bank order*) checks
every order of reads and writes that these rules allow and finds the longest
wait of a read:

.. list-table::
   :header-rows: 1

   * - ``WALKERS``
     - Gap between walks in the model
     - Longest wait (cycles)
   * - 4
     - 4 cycles
     - 12 (9 at a gap of 8)
   * - 5
     - 6 cycles
     - 16 (14 at a gap of 8)
   * - 6 to 8
     - 8 cycles
     - not found, and schedules that the rules allow wait 16, 24 and 38 cycles

At five walkers the bound needs a gap of six cycles or more. With a gap of
four, four walkers that store into empty lists write a bank in turn and a read
waits without end. Every walker asserts 4 (``WALKERS`` - 1) cycles
(``BANK_WAIT_LIMIT``, from the engine's ``WALKERS``), which is the bound at four
and five walkers. Six to eight walkers have no proven bound, and at eight a
schedule of the model waits 38 cycles, so the engine takes four or five.

In release 1.1 each bank granted writes first and then the oldest
walker. Three walks that read one bank then held its port in a fixed turn, and
a fourth walker on that bank waited until they left it. A bank holds 256
entries, so the wait was bounded only by the entries that the three walks read
there, several hundred cycles. The bench run ``bank_contention`` starts four
and then five walks of 64 entries whose entries lie in one bank, and then a
head hit on a bank that three walks of 63 entries hold. With the age order the
head hit waited 165 cycles, and the bound above was passed in the ``overflow``
run as well.

Engine boundary
---------------

The engine has no back-pressure. The top sends a request only to a walker
that it knows to be free, and takes a response in every cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline. All
       entries become free and every walker idle. ``req_valid`` is 0 while
       ``rst_n`` is 0, and may be 1 from the first cycle after ``rst_n``
       rises.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs, driven 0 until the chains are stitched
   * - ``req_valid``
     - in
     - 1
     - A request in this cycle
   * - ``req_walker``
     - in
     - 3
     - The walker that takes it, below ``WALKERS`` and idle. The top loads a
       walker again at the earliest 6 cycles after a hit or stored response,
       and 4 cycles after an overflow or error response, counted from the
       edge that takes ``rsp_valid`` to the edge that takes ``req_valid``; the
       wait bound of subsection *Bank arbitration* rests on these gaps
   * - ``req_kind``
     - in
     - 1
     - 0 header, 1 posted receive
   * - ``req_error``
     - in
     - 1
     - Uncorrectable head-table word: answer with the error status at once
   * - ``req_key``
     - in
     - 70
     - Entry bits 69:0 of the request: context, source, tag, any-source,
       any-tag (both 0 for a header)
   * - ``req_payload``
     - in
     - 48
     - Handle of a header, descriptor of a posted receive
   * - ``req_search``
     - in
     - 31
     - Corrected word 30:0 of the list to search
   * - ``req_other``
     - in
     - 31
     - Corrected word 30:0 of the other list
   * - ``rsp_valid``
     - out
     - 1
     - A response in this cycle, at most one a cycle
   * - ``rsp_walker``
     - out
     - 3
     - The walker that answers, now idle
   * - ``rsp_status``
     - out
     - 2
     - 0 hit, 1 stored, 2 overflow, 3 error
   * - ``rsp_kind``
     - out
     - 1
     - The request's kind
   * - ``rsp_context``
     - out
     - 16
     - The request's context
   * - ``rsp_handle``
     - out
     - 48
     - Handle of the header, or of the message that a posted receive
       matched; 0 for a posted receive that did not match
   * - ``rsp_descriptor``
     - out
     - 48
     - Descriptor of the posted receive, or of the one that a header
       matched; 0 for a header that did not match
   * - ``rsp_write``
     - out
     - 1
     - ``rsp_word`` is to be written (hit or stored)
   * - ``rsp_list``
     - out
     - 1
     - The list of ``rsp_word``: 0 posted, 1 unexpected
   * - ``rsp_word``
     - out
     - 31
     - New word 30:0 of that list: the searched list after a hit, the other
       list after a store

A hit at the head of the searched list, with no bank conflict, gives
``rsp_valid`` five cycles after ``req_valid``. Each further entry adds three
cycles. An error request is answered two cycles after ``req_valid``, in a
cycle that no other response takes.

Result merge
============

Each engine has a result queue of ``RESULT_SLOTS`` (6) results. A result slot
is reserved at the head-table read, so an engine never waits to send a
response. Each engine's results leave in the order in which the engine
completed them, so results for one bin keep their arrival order while
``res_ready`` is low. The merge moves one result a cycle into the result
register, in round-robin order over the engines, and holds it while
``res_ready`` is low.

Sensor and alarm
================

The sensor ``pvt_sensor`` is a 14 x 10 um black box at the die center. It is
clocked by ``apb_pclk`` and its codes are captured in the APB domain. Its
over-temperature alarm is asynchronous and is synchronized into both
domains. While the alarm is asserted, or the pause bit is set, no new
head-table read starts, so no new walk starts. Walks in progress complete,
and their list words are written.

The sensor is supplied by its own net ``VDDS`` at core voltage, from its own
bump, and never tied to ``VDD``. ``VSS`` is the core ground.

Size
====

The first estimate was 22,000 cells an engine and 14,000 at the top, about
102,000 for the unit. The planned size below replaces it with the measured
netlists of release 1.2. Those of 1.1 held 17,269 and 20,304 cells, before the
bank order's ten registers, and those of 1.0, without clock gates, 20,730 and
29,228. Nothing was added or left out to meet either figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells, synthesized
     - Registers
     - Basis
   * - Engine
     - 17,440
     - 3,928
     - Five walkers (23,601 cells with six in release 1.0), the 1,024-bit
       free map and the bank crossbar
   * - Top
     - 19,821
     - 7,786
     - The storage below, which the first estimate left out

The top's registers are mostly storage that the pipeline needs:

.. list-table::
   :header-rows: 1

   * - Storage
     - Registers
     - Why it has this size
   * - Result queues of the merge
     - 2,760
     - Four engines, six slots of 115 bits. A slot is reserved at the
       head-table read and freed only when its result leaves the queue, so
       that no result is dropped under back-pressure. A walker is freed at
       its write-back, which can come while its result still waits up to
       three cycles for its turn in the merge's round robin. The sixth slot
       lets the freed walker start a new walk in that time, so six slots
       serve five walkers without a stall.
   * - Order windows
     - 2,080
     - Four engines, four waiting requests of 130 bits (key and flags 70,
       payload 48, bin 9, kind and state 3)
   * - Head-table write-back storage
     - 1,280
     - Two list words of 31 bits and their valid bits for each of the 20
       walkers, reserved with the walker, so that no engine waits to respond
   * - Front skid buffers
     - 512
     - Two-entry skid buffers of about 128 bits on the header and the post
       ports, so that ``hdr_ready`` and ``post_ready`` come from registers
   * - Other
     - 1,154
     - In-flight bins and credits, dispatch register, write stages, result
       register, APB bridge, counters and synchronizers

After routing, the unit holds 107,588 cells, not counting taps, decap and
filler, against the first estimate of 102,000 (105,447 in release 1.1):

.. list-table::
   :header-rows: 1

   * - Level
     - Logic, port buffers, clock tree and spares
     - Hold cells
     - Other repair cells
     - Total
   * - Engine, each of four
     - 17,745
     - 550
     - 1,516
     - 19,811
   * - Top
     - 20,835
     - 998
     - 6,511
     - 28,344
   * - Unit
     - 91,815
     - 3,198
     - 12,575
     - 107,588

The figures come from the layout of release 1.2 (commit ``5f9066c``),
counted by ``scripts/repair_cells.py`` in the final netlists of its release
run. Hold cells are the delay cells and buffers of hold repair, and other
repair cells the buffers that setup, slew, load and wire-length repair
inserted.

Modules
=======

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``tmu``
     - top
     - Ports, instances, reset synchronizers
   * - ``tmu_pkg``
     - both
     - Widths, formats, hash, ECC functions, ``WALKERS`` and
       ``RESULT_SLOTS``
   * - ``tmu_front``
     - top
     - Input registers and skid buffers, port pick, hash
   * - ``tmu_order``
     - top
     - Windows, in-flight bins, walker and result-slot credits
   * - ``tmu_head``
     - top
     - Head-table port schedule, ECC, clearing, write-back storage, dispatch
   * - ``tmu_head_ram``
     - top
     - Wrapper of ``fakeram7_2048x39``
   * - ``tmu_merge``
     - top
     - Result queues and result register
   * - ``tmu_regs``
     - top
     - APB bridge, APB and core registers, the handshake between them
   * - ``tmu_sensor_if``
     - top
     - Sensor control and capture, alarm synchronizers
   * - ``tmu_reset_sync``
     - top
     - Reset synchronizer
   * - ``tmu_sync``
     - top
     - Two-flop synchronizer of a level
   * - ``tmu_engine``
     - engine
     - Partition top, response arbiter
   * - ``tmu_walker``
     - engine
     - One walker
   * - ``tmu_bank_xbar``
     - engine
     - Bank arbitration and the walker-to-bank crossbar
   * - ``tmu_bank_ram``
     - engine
     - Wrapper of ``fakeram_256x128`` with its capture register
   * - ``tmu_free_map``
     - engine
     - Free-entry map and look-ahead search
   * - ``tmu_list_update``
     - engine
     - Unlink and append, list-word arithmetic

Register and sensor blocks
==========================

``tmu_regs`` holds the APB bridge and the APB-domain registers in the
``apb_pclk`` domain, and the core registers in the ``clk`` domain. The bridge
reaches a core register through a four-phase request and acknowledge
handshake with ``tmu_sync`` synchronizers in both directions. The address,
write flag and write data are held stable from the request until the
acknowledge, and the read data register of the core side is held stable from
the acknowledge until the request falls, so both cross as qualified data. The
bridge raises a new request only when it sees the acknowledge low, so a late
acknowledge from before a reset is never taken as the answer to a new access.
The core side's read-data register has no reset.

``tmu_regs`` ports, besides the APB signals:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - core
     - Core clock and reset from ``u_core_reset``
   * - ``apb_rst_n``
     - in
     - APB
     - APB reset from ``u_apb_reset``
   * - ``core_reset_apb_n``
     - in
     - APB
     - Core reset seen in the APB domain, from ``u_core_reset_apb``
   * - ``core_active``
     - in
     - core
     - 1 once the head tables are cleared and until the next core reset
   * - ``pause``
     - out
     - core
     - ``CTRL.pause``
   * - ``inject_mask``
     - out
     - core
     - ``ECC_INJECT`` bits 6:0, nonzero while armed
   * - ``inject_done``
     - in
     - core
     - Pulse: the mask was applied to a head-table write, clear it
   * - ``ecc_corrected``
     - in
     - core
     - Pulse: one corrected word, count it
   * - ``ecc_error``
     - in
     - core
     - Pulse: an uncorrectable word, set the sticky bit
   * - ``overflow``
     - in
     - core
     - Pulse: one overflow result, count it
   * - ``alarm_core``
     - in
     - core
     - Synchronized alarm, for ``STATUS``
   * - ``sensor_en``, ``sensor_trim``
     - out
     - APB
     - ``SENSOR_CTRL`` fields (1 and 6 bits)
   * - ``sensor_temp``, ``sensor_volt``, ``sensor_valid``
     - in
     - APB
     - Captured codes (10 and 8 bits) and their valid flag
   * - ``alarm_apb``
     - in
     - APB
     - Synchronized alarm, for ``SENSOR_DATA``

While ``core_reset_apb_n`` is low, the bridge answers a core-register access
with ``PSLVERR`` at once. Otherwise the core side answers the handshake, and
refuses the access, ignoring a write and returning ``PSLVERR``, while
``core_active`` is 0. The decision is taken in the core domain so that an
access in the first cycle after the clearing ends is served.

``tmu_sensor_if`` drives the sensor's ``en`` and ``trim`` from registers in
the APB domain, captures ``temp_code`` and ``volt_code`` at each edge at
which ``code_valid`` and ``en`` are 1, and synchronizes ``alarm`` into both
domains with ``tmu_sync``. Its ports are ``apb_clk``, ``apb_rst_n``,
``core_clk``, ``core_rst_n``, the sensor's pins (``sensor_en``,
``sensor_trim``, ``sensor_temp_code``, ``sensor_volt_code``,
``sensor_code_valid``, ``sensor_alarm``), the register side (``en``,
``trim``, ``temp``, ``volt``, ``valid``) and ``alarm_apb`` and
``alarm_core``.

``tmu_reset_sync`` has the ports ``clk``, ``rst_n_in`` and ``rst_n_out``.
``tmu_sync`` has ``clk``, ``rst_n``, ``d`` and ``q``, with a ``WIDTH``
parameter of 1 by default, and is two flops.

The sensor's pins are ``clk``, ``en``, ``trim[5:0]``, ``temp_code[9:0]``,
``volt_code[7:0]``, ``code_valid``, ``alarm`` and the supply pins ``VDDS``
and ``VSS``. Its outputs change 150 ps after the rising edge of ``clk``.
``en`` and ``trim`` need 80 ps of setup and 30 ps of hold.
