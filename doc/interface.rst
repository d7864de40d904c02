Clearwater-TMU interface
########################

This document gives what you see at the ports and registers of ``tmu``. All
request and result ports are valid/ready interfaces on ``clk``: a transfer
takes place at a rising edge of ``clk`` at which both ``valid`` and ``ready``
are 1. A source keeps ``valid`` and its data stable until the transfer.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, asynchronous assertion
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1, 1
     - west
     - Message header handshake
   * - ``hdr_data``
     - in
     - 128
     - west
     - Message header
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1, 1
     - north
     - Posted-receive handshake
   * - ``post_data``
     - in
     - 128
     - north
     - Posted receive
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - east
     - Result handshake
   * - ``res_data``
     - out
     - 128
     - east
     - Result
   * - ``apb_pclk``
     - in
     - 1
     - south
     - APB clock, 200 MHz, asynchronous to ``clk``. ``apb_pclk`` may stop
       while no APB access and no reset is in progress.
   * - ``apb_presetn``
     - in
     - 1
     - south
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - south
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - south
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - Scan chains. Chains 0 to 2 are on ``clk``, chain 3 on ``apb_pclk``.
       ``scan_out`` is 0 until the chains are stitched.

Ports on ``clk`` are timed from the mean clock arrival at the unit's
registers. Outside the unit, header inputs use 480 ps, posted-receive inputs
530 ps and result outputs 430 ps of the 1,067 ps cycle, and the ready signal
of each interface has the same budget in the other direction. APB inputs and
outputs have 2.25 ns of the 5 ns cycle outside the unit.

Requests
========

Message header (``hdr_data``)
-----------------------------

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
   * - 115:68
     - Message handle
   * - 127:116
     - Reserved, ignored

Posted receive (``post_data``)
------------------------------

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
   * - 115:68
     - Receive descriptor
   * - 116
     - Any-source: the source is not compared
   * - 117
     - Any-tag: the tag is not compared
   * - 127:118
     - Reserved, ignored

Results
=======

Every accepted request gives exactly one result on ``res_data``, however
long ``res_ready`` stays low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Status: 0 hit, 1 stored, 2 overflow, 3 error
   * - 2
     - Kind: 0 header, 1 posted receive
   * - 13:3
     - Bin
   * - 15:14
     - 0
   * - 31:16
     - Context of the request
   * - 79:32
     - Handle
   * - 127:80
     - Descriptor

.. list-table::
   :header-rows: 1

   * - Request
     - Status
     - Handle
     - Descriptor
   * - Header
     - hit
     - The header's
     - The matched posted receive's
   * - Header
     - stored
     - The header's
     - 0
   * - Posted receive
     - hit
     - The matched message's
     - The posted receive's
   * - Posted receive
     - stored
     - 0
     - The posted receive's
   * - Either
     - overflow or error
     - The header's for a header, 0 for a posted receive
     - The posted receive's for a posted receive, 0 for a header

Matching
========

The bin of a request is the XOR hash of its context given in the
specification (*Clearwater-TMU specification*, section Bin hash). A header
hits the oldest posted receive of its bin, in posting order, that has the
header's context and, unless masked by that receive's any-source and any-tag
flags, the header's source and tag. A posted receive hits the oldest stored
header of its bin with the receive's context and, unless masked by the
receive's own flags, its source and tag. A hit removes the matched entry. A
miss stores the request at the tail of its list, so a header waits among the
unexpected messages and a posted receive among the posted receives.

Each engine stores at most 1,024 entries, over the 512 bins whose
``bin[1:0]`` is the engine's number. A miss in an engine with no free entry
returns the overflow status, stores nothing and increments the overflow
counter.

An uncorrectable head-table word ends the request with the error status,
changes no list and sets the sticky error bit. Nothing rewrites the word, so
every later request of the bin ends with the error status, and the entries of
its lists stay in use, until a core reset. A correctable one is corrected,
counted and written back, and the request proceeds normally.

Ordering and outcomes
=====================

.. list-table::
   :header-rows: 1

   * - Requests that meet on
     - Outcome
   * - One bin
     - Resolved in arrival order, which is handshake order, with a header
       before a posted receive accepted at the same edge. Their results
       leave in the same order.
   * - Different bins
     - The order of their results is free.
   * - One engine's free entries
     - The entry that a store takes is not visible at the ports. An overflow
       is returned only when all 1,024 entries of the engine are in use.
   * - One bank or one head-table SRAM
     - Only latency changes.
   * - One core register, from APB and the core
     - A counter increment and an APB read in the same cycle: the read
       returns the value before or after the increment, either may be seen.
       A write of 1 to a sticky status bit and a new setting of that bit in
       the same cycle: the bit stays set.
   * - ``ECC_INJECT`` and head-table writes
     - The mask applies to the first head-table word written after the core
       register is loaded, which is a few ``clk`` cycles before the APB
       write completes, and is then cleared. When one cycle writes both
       SRAMs, only the word of SRAM 0 takes the mask.

Rates and latency
=================

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
   * - Hit at the head of a list, nothing else in flight
     - ``res_valid`` 10 cycles after the request's handshake (limit 11)
   * - Each further entry walked
     - 3 cycles (limit 3)
   * - Requests spread over many bins, hits within two entries
     - One request every two cycles or better
   * - All requests on one context (one bin)
     - About one request every ten cycles, because one bin is serialized
   * - A request behind a list word that waits alone for its write, while
       every other request writes nothing (overflows, uncorrectable words),
       with its engine's walkers free and ``res_ready`` high
     - ``res_valid`` within 64 cycles of the request's handshake

A ready output can be low for a while in normal operation, when a window,
walker or result slot is full, or while new walks are paused.

A list word that is staged for its head-table write is written within 33
cycles, because a cycle writes at the latest after 32 read cycles with a
word staged. A word that waits alone is therefore written within 33 cycles,
and any word within 660 cycles (33 cycles for each of the 20 walkers' words
that the round robin can put ahead of it), however many reads stay eligible.
A bin is never held in flight by reads alone.

Registers
=========

The registers are 32 bits wide at word addresses. Bits that no field lists
read 0 and ignore writes. APB-domain registers answer with no wait state. Core-domain registers add wait states for a handshake
across the clocks, about three ``apb_pclk`` cycles. An address that is not
listed answers with ``PSLVERR``. A write to a read-only register is ignored
and answers OKAY. While the core is in reset or clearing its head tables, an
access to a core register answers with ``PSLVERR`` and has no effect.
``PRDATA`` is 0 in every access that ends with ``PSLVERR``.

An access ends in the cycle in which ``PREADY`` is high. A master that drops
``PSEL``, or ``PENABLE`` with ``PSEL`` high, before then abandons the access,
which the APB protocol does not allow. The unit recovers from it. An
abandoned access to a core register is still carried out in the core, unless
it is abandoned while an earlier abandoned access is still being answered, in
which case it is dropped. Its answer is discarded, and the next core-register
access waits for that handshake to end and then returns its own register. An
APB-domain register answers at once. A setup phase held
for more than one cycle, which APB does not allow either, starts the core
access once. When its answer arrives during the setup phase, the access ends
in its first access cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x544D5501
     - Unit identifier
   * - 0x004
     - ``SENSOR_CTRL``
     - APB
     - RW
     - 0
     - Bit 0 ``en``; bits 13:8 ``trim``
   * - 0x008
     - ``SENSOR_DATA``
     - APB
     - RO
     - 0
     - Bits 9:0 temperature code; bits 23:16 voltage code; bit 30 alarm,
       synchronized; bit 31 ``valid``, set by the first code after ``en``
       rises and cleared when ``en`` is written 0
   * - 0x100
     - ``CTRL``
     - core
     - RW
     - 0
     - Bit 0 ``pause``: no new walk starts while it is 1
   * - 0x104
     - ``STATUS``
     - core
     - RW
     - 0
     - Bit 0 ``ecc_error``, sticky, cleared by writing 1; bit 1 ``alarm``,
       RO; bit 2 ``paused``, RO, ``CTRL.pause`` or the synchronized alarm
   * - 0x108
     - ``ECC_INJECT``
     - core
     - RW
     - 0
     - Bits 6:0: check bits to invert in the next head-table word written.
       Reads back 0 once used. One inverted bit gives a correctable word,
       two give an uncorrectable one.
   * - 0x10C
     - ``ECC_CORRECTED``
     - core
     - RO
     - 0
     - Count of corrected head-table words, wrapping at 2^32
   * - 0x110
     - ``OVERFLOWS``
     - core
     - RO
     - 0
     - Count of overflow results, wrapping at 2^32

The sensor codes are captured at every ``apb_pclk`` edge at which the
sensor's ``code_valid`` is 1 and ``en`` is 1.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What it clears
     - What stays
   * - ``rst_n``
     - 20 ns, both clocks running
     - Every request and result in the core, every stored entry, the core
       registers; then both head tables are cleared in 2,048 cycles
     - APB-domain registers, the sensor controls
   * - ``apb_presetn``
     - 20 ns, ``apb_pclk`` running
     - The bridge, ``SENSOR_CTRL``, ``SENSOR_DATA``
     - Everything in the core, core registers, requests in flight

``hdr_ready`` and ``post_ready`` are 0, and ``res_valid`` is 0, from two
``clk`` edges after ``rst_n`` falls until the head tables are cleared, about
2,052 cycles after ``rst_n`` rises. ``apb_pready`` is 0 from two
``apb_pclk`` edges after ``apb_presetn`` falls until four edges after it
rises. A transfer accepted in the two cycles before the reset takes effect is
dropped with the rest. A core-register access made in the first cycle after
the clearing ends is served normally. An access that starts less than nine
``apb_pclk`` cycles before the clearing ends may be served or refused, and
one that waits for no earlier core-register handshake, less than two cycles
before it.

Sensor codes
============

The sensor converts while ``SENSOR_CTRL.en`` is 1 and delivers a new pair of
codes every 16 ``apb_pclk`` cycles. ``SENSOR_DATA`` shows the first pair, with
``valid`` set, from the 17th ``apb_pclk`` edge after the edge that completes
the write of ``en``. A new trim shows in ``SENSOR_DATA`` by the 17th
``apb_pclk`` edge after the edge that completes its write. While ``en`` is 0,
no code is captured and ``SENSOR_DATA`` keeps the last codes with ``valid``
at 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Range
   * - Temperature code
     - round(4 × (T + 40)) + trim, with T in °C and ``trim`` read as a signed
       6-bit number
     - 0 to 1,023 after clipping, 260 at 25 °C with no trim
   * - Voltage code
     - round(V / 5 mV), with V the sensor supply
     - 0 to 255 after clipping, 140 at 0.70 V
   * - Alarm
     - 1 while T is 105 °C or more, whatever ``en`` and ``trim`` are
     - 0 or 1

Rounding takes halves away from zero, and the trim is added before the code
is clipped. The alarm reaches ``SENSOR_DATA`` and ``STATUS`` through two
flops of each clock.

In simulation the sensor model reads T and V from the variables
``temperature_c`` and ``supply_v`` of the package ``pvt_sensor_env``, which
start at 55.0 °C and 0.70 V and which the testbench can set at any time.
