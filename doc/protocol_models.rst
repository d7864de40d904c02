Protocol models
###############

Two Murphi models check the match protocol of the unit at the smallest size at
which requests collide. The lists model follows the messages between the top
and one engine and checks the lists and the matching order. The pipeline model
follows the top and two engines cycle by cycle, with every table of the
pipeline, and checks ordering, credits, storage and progress. Both follow the
*Clearwater-TMU specification*, in which a result slot is released as its
result leaves the result queue and each walker owns two write-back words that
are reserved at the head-table read. A third model follows the bank requests
of the walkers of one engine and bounds how long a request waits for its bank.

Running the models
==================

You run the models with ``make model``, which calls
``model/murphi/run.sh`` with the build folder (``build/model`` by default).
The script needs the Debian package ``rumur``. It generates each verifier with
four threads, compiles it with ``cc -O2 -mcx16`` and runs it, and it fails
when rumur is missing, when a check fails, when a cover is never reached or
when the run of the release 1.1 bank rule does not fail. Each run writes its
log to the build folder. The runs of the bank order model are listed in
section *Bank order*.

.. list-table::
   :header-rows: 1

   * - Run
     - Keys in the searched bin
     - States
     - Time at 4 threads
   * - ``tmu_lists_contexts``
     - 2 contexts, 2 sources, 1 tag, any-source
     - 9,611,613
     - 69 s
   * - ``tmu_lists_tags``
     - 1 context, 2 sources, 2 tags, any-source and any-tag
     - 38,021,494
     - 275 s
   * - ``tmu_pipeline``
     - none, the walk outcome is free, four requests
     - 1,708,721
     - 35 s
   * - ``tmu_pipeline_five``
     - none, five requests without head-table errors
     - 2,240,354
     - 53 s
   * - ``tmu_pipeline_age``
     - none, three requests and reads of the outside engines
     - 222,526
     - 6 s

The times are those of these runs on this machine and leave out the
compilation. The whole script takes about 15 minutes, and each run stays under
the specification's 5 minutes for one model. Idle fields are undefined in every
model, so a state never differs by a value that is not in use, and reading such
a value is an error. The age of a write-back word is undefined while its slot
is empty.

Lists model
===========

``model/murphi/tmu_lists.m`` holds one engine with three entries, a free map
and two walkers, two bins and a window of two requests. Requests are taken in
any order and at any time while the window has room. Bin 0 gets headers and
posted receives over the keys of the run, and a field whose wildcard flag is
set is left undefined. Bin 1 has a single key, so its requests always match, and it
serves to run a second walker on the same entries.

The messages are the request to a walker with both list words, the walker's
response with its new list word, and the head-table write. A message that its
receiver does not expect is an error: a request for a busy walker, a response
for a walker without a request, a second message in a full channel, or a
write for a bin that is not in flight. The walk of one request is one step,
because only its walker touches a bin in flight. A miss takes any free entry,
which includes the lowest-first rule of the engine.

The model keeps a reference list of every list in posting order and checks
these properties:

* Every entry is free or in exactly one list.
* A bin that is not in flight holds exactly its reference lists: the walk from
  its head-table words through the next pointers visits the reference entries
  in order, the tail and count agree, and every entry holds its request's key.
* A hit takes the first match in posting order of the reference, a store
  happens only when the reference has no match, and an overflow only when all
  three entries are in lists.
* Requests of one bin resolve, and their results return, in arrival order.
* No reachable state is left without an enabled rule.

Covers confirm that the runs reach a hit behind a non-matching entry, hits in
the middle and at the tail of a list, a header that hits a wildcard receive, a
wildcard receive that hits a header, an overflow, and a read of a younger
request of another bin ahead of an older one whose bin is in flight.

The model leaves out the result queue and the merge, the cycle timing, the
head-table ECC, the bin hash, and keys with two contexts and both wildcard
fields in one run. The full key set of two contexts, two sources and two tags
does not finish within 5 minutes.

Pipeline model
==============

``model/murphi/tmu_pipeline.m`` computes one clock cycle per rule from the
registered state, with the pipeline edges of the specification. It holds:

* Both ports with an input register and a two-entry skid buffer, and the
  arrival order of the buffered requests. The header port carries bins 0
  and 2 and the post port bins 0 and 1.
* Engine 0 with bins 0 and 1, a window of two, two walkers, two result slots,
  three entries in two banks (entry ``e`` in bank ``e mod 2``), the free map
  with its look-ahead candidate, the next pointers and both head-table words
  of each bin.
* Engine 1 with bin 2, a window of one, one walker and one result slot. Its
  walker answers four cycles after it is loaded with a free outcome (hit,
  stored or overflow), so it has no entries.
* The in-flight set, the walker and result-slot credits, the two write-back
  words of every walker, the head-table port, the result queues and the result
  register.
* The write-age counter of the head-table port and its ``force_write``
  register. A word that waits in write-back storage counts as staged, because
  the model writes words straight from the storage.

The sources send ``REQUESTS`` requests after reset (five in the model file),
at any edges. ``res_ready`` is a free input in every cycle. The hit position
or miss of a walk is chosen when the walk starts, and while ``HEAD_ERRORS`` is
true one request of the burst may see a corrected search word, a corrected
other word or an uncorrectable word. The write threshold of the head-table
port is 2 in the model, because three walkers can never hold four words in one
SRAM, and the write-age limit is 2 read cycles (32 in the unit).

With five requests and head-table errors the model has 13,945,096 states and
takes 356 s at 4 threads, which is too long for one run. The script therefore
checks it in two parts. ``tmu_pipeline`` sends four requests, which reaches
every cover of the engines, the head-table port and the result merge.
``tmu_pipeline_five`` sends five requests without head-table errors, because
the refused pass needs five. A pass is refused when the header port holds a
bin-2 request ahead of a bin-0 request, the window of engine 1 is full, and a
younger bin-0 request waits in the post port. The window of engine 1 stays
full that long only while a fifth request holds back the read of its request,
either an earlier bin-2 request in flight or an engine-0 request that takes
the read. Compared with the full run, the two parts leave out the sequences of
five requests in which one request sees a head-table error. Errors are checked
with up to four requests in ``tmu_pipeline`` and with three in the age run
below.

In these runs a word is never held across more than two reads, so the
write-age rule never fires. The waiting word keeps its walker and its bin, and
each of the two walkers that are left can read again only five cycles after
its last read. A third run, ``tmu_pipeline_age``, therefore sends three
requests and lets the two engines that the model leaves out read the head
tables. Such a read can take any cycle in which the port would write only
because no modelled engine has an eligible read. Its request writes nothing
(an overflow or an uncorrectable word), so it changes no modelled state.

The model checks these properties:

* No result is lost or duplicated: every accepted request is held in exactly
  one place, counted by its rank among the requests of its bin.
* Results of one bin leave the result register in arrival order.
* No result queue overflows and no walker's write-back storage overflows.
* No bin is read while a word of it waits to be written.
* No entry is allocated twice, a walk only reaches entries of its own bin,
  and a bin at rest holds exactly the entries that it owns.
* An overflow is returned only when every entry is in use or was freed at the
  last edge.
* An engine sends at most one response a cycle, and every response belongs to
  a request.
* With no new request and ``res_ready`` at 1, every cycle moves some request
  or word. Every change of state moves a request or a word forward, so every
  accepted request returns and every word is written. The ages and the write-age
  counter are left out of this comparison.
* No word waits in write-back storage for more than 8 cycles after it is
  stored, which is 3 × (``WRITE_AGE_LIMIT`` + 1) − 1.

The bound on the wait follows from the port rules. With the threshold at 2, a
cycle can read only while one word waits alone, and the write-age rule allows
at most ``WRITE_AGE_LIMIT`` such reads in a row. Every write cycle writes a word
into the waiting word's SRAM, either that word or one of another walker that
goes first. Each of the two other walkers can go first at most once, because
its next word is stored at least seven cycles after its last one is written.
The word is therefore written within 3 × (``WRITE_AGE_LIMIT`` + 1) = 9 cycles.
The age run reaches an age of 8, and the full five-request model holds no word
for more than 4 cycles, so neither part of it does.

The same reasoning bounds the wait in the unit, where a word is written at
most ``SLOTS`` × (``WRITE_AGE_LIMIT`` + 1) cycles after its response makes it
eligible (``SLOTS`` counts the walkers of all engines). The stage of its SRAM
holds a word in every cycle of the wait, and every write cycle writes that
word. At most ``WRITE_AGE_LIMIT`` reads come between two write cycles, and the
round-robin fill stages at most ``SLOTS`` − 1 words of other walkers ahead of
it. The threshold of four only adds write cycles. With four engines of five
walkers and the limit of 32, the bound is 20 × 33 = 660 cycles.

Without the rule the age run fails after 19 cycles. A post on bin 0 is stored
and its posted-list word waits, a second post on bin 0 waits in the window
because its bin is in flight, and the outside engines read in every cycle.
The word reaches an age of 9 while the second post still waits.

Seventeen covers confirm that the runs reach a younger request passing a
blocked head, a pass refused for a bin of the older port, a header and a post
accepted at one edge, a walker losing its bank, an allocation waiting a cycle,
a response waiting a cycle, an overflow, a hit behind the head, a store behind
an old tail, a corrected word written back, an uncorrectable word answered, a
paired write, a threshold write ahead of a read, a read ahead of a waiting
word, a full result queue while ``res_ready`` is low, a write forced by its
age ahead of a read, and a read of an outside engine ahead of a waiting word.
Every cover is reached by at least one run. The outside reads are in the age
run only, so the last two covers are left out of the other runs.
``tmu_pipeline`` also leaves out the refused pass, and ``tmu_pipeline_five``
the corrected and the uncorrectable word. The age run leaves out the refused
pass, the lost bank and the overflow, which need more requests.

The model leaves out the pause and the alarm, the reset and the clearing, the
registers and the ECC injection (it sets the error outcome directly), the
keys and the bin hash, and the full sizes (four engines, five walkers, six
result slots, windows of four, 1,024 entries in four banks). It has no write
stages and no round-robin fill of them. A waiting word is written at the next
write cycle, and the word of the lowest walker goes first, which at the
model's size also lets each other walker go first at most once. An outside
engine never reads in a cycle in which a modelled engine could, although the
unit's round robin between engines allows it. A walker released while its
words still wait needs many more walkers than the model has and is not
covered.

Results
=======

Both models pass on the specification. Writing them fixed the following
points of the design, which hold in both models:

* The top releases a walker, with its two write-back words, when the last of
  its words is written, or when its result enters the merge if it writes
  nothing. The engine's walker is idle from its response, but the top sends it
  no new request before then.
* A corrected word waits in the walker's storage until the response. The
  response's word replaces the corrected word of the list that it rewrites, so
  a request writes at most one word to each list, and its two words are always
  in different SRAMs and can be written in one cycle.
* A miss allocates an entry, writes it, reads the old tail in one walker step,
  writes the old tail, and then responds. A hit frees its entry with the
  response. The response follows the grant of the last bank write.
* Two walkers that allocate in the same cycle are served oldest first, and a
  walker's age is the order in which walkers were loaded. The response
  register takes an error answer first and then the oldest walker, and a
  walker that loses waits one cycle.
* When windows of several engines have an eligible request, the head-table
  read goes to the engines in round-robin order.
* The front end judges window room on the registered count, so a request read
  from a window makes room from the next cycle. The pass check compares the
  younger head's bin with every request buffered in the older port.
* A bin leaves the in-flight set at the edge that writes its last word, and a
  read of the bin can follow in the next cycle.
* Overflow is decided on the look-ahead candidate, which does not see an entry
  freed at the last edge. An overflow can therefore be returned one cycle
  after the last entry in use was freed. The ports cannot see this, because
  the freeing request's result leaves the unit later and the two requests are
  for different bins.
* The hold of a younger request behind an older one of the same bin in its
  window follows from oldest-first selection, because both requests see the
  same bin, walker and slot checks. Both models give the same state count with
  and without the hold.
* A tail's next pointer, the contents of a free entry, and the head and tail
  of an empty list are never read. A hit at the tail of a longer list
  therefore needs no bank write, since the new tail's next pointer is
  rewritten by the next append before it can be read.
* The matching order does not depend on which free entry a miss takes.

To see the checks fail, each change below was made in a copy of a model run.
Every copy failed with the check shown. The four-request run passes without
the bin check of the pass, because the refused pass needs five requests.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Failed check
     - States to the failure
   * - Result slot released when the result enters the queue
     - Pipeline, four requests
     - Result queue overflow
     - 10,541
   * - Post first when both ports hand over at one edge
     - Pipeline, four requests
     - Result out of arrival order
     - 10,463
   * - Free-map search without the entry taken in the cycle
     - Pipeline, four requests
     - Entry allocated twice
     - 759
   * - One write-back word per walker
     - Pipeline, four requests
     - Write-back storage overflow
     - 6,171
   * - Request that writes nothing keeps its bin in flight
     - Pipeline, four requests
     - No progress with ``res_ready`` at 1
     - 3,718
   * - Pass without the bin check of the older port
     - Pipeline, five requests
     - Result out of arrival order
     - 993,564
   * - Bin released at the response
     - Pipeline, four requests
     - Entry in no list or in two lists
     - 952
   * - Bin released at the response
     - Lists
     - Bin at rest differs from its reference lists
     - 351
   * - Last match taken instead of the first
     - Lists
     - Hit is not the first match in posting order
     - 90,695
   * - Hit in the middle of a list without rewriting the previous entry
     - Lists
     - Bin at rest differs from its reference lists
     - 1,438,120
   * - No write forced by the write age
     - Pipeline, age run
     - Word waits too long
     - 21,166

Test cases from the counterexamples
===================================

Each counterexample above, except the write-age one, is a test of the
testbench. The write-age counterexample needs the reads of engines outside the
model and has no test. The stimuli are given for the full unit. Contexts
0x0000, 0x0004, 0x0008, 0x000C, 0x0010, 0x0014, 0x0018 and 0x001C fall in
eight different bins of engine 0, context 0x0252 falls in the bin of 0x0010,
and context 0x0001 falls in bin 41 of engine 1.
Every request has the wildcard flags at 0 unless stated, ``res_ready`` is 1
unless stated, and each test starts after reset and clearing.

#. Header first at one edge. Present a header (context 0x0000, source 1,
   tag 7, handle 0x11) and a posted receive (context 0x0000, source 1, tag 7,
   descriptor 0x21) so that both handshakes complete at the same edge. You
   must see the header's result first (stored, handle 0x11, descriptor 0) and
   then the post's (hit, handle 0x11, descriptor 0x21).

#. Pass refused for a bin of the older port. Send headers on context 0x0001,
   source 1, tags 1 to 6, at six consecutive edges. They are stored one after
   the other on bin 41, so the second to fifth fill the window of engine 1 and
   the sixth waits at the head of the header port. At the next edge present a
   header X (context 0x0000, source 1, tag 7, handle 0x31) and a posted receive
   P (context 0x0000, source 1, tag 7, descriptor 0x41), both handshaking at
   that edge. X must be stored and P must hit it with handle 0x31, with X's
   result first. The six results of bin 41 must be stored, in order.

#. Result slot held until the result leaves. Hold ``res_ready`` at 0 and send
   headers on the eight engine-0 contexts above (source 1, tag 1, handles 0x01
   to 0x08) at consecutive edges. After 200 cycles set ``res_ready`` to 1. You
   must see eight stored results, each handle exactly once.

#. Back-to-back misses in one engine. Send posted receives on contexts 0x0000
   and 0x0004 (source 1, tag 7, descriptors 0x51 and 0x52) at consecutive
   edges, then a header on each context with source 1 and tag 7. Each header
   must hit the post of its own context (descriptors 0x51 and 0x52). Repeat
   with 1,023 of the 1,024 entries of engine 0 in use, left there by posts on
   other engine-0 bins with tags that nothing matches. Of the two posts
   exactly one is stored and the other overflows, ``OVERFLOWS`` reads 1, and a
   matching header hits the stored post.

#. Corrected word and response word of one request. Write ``ECC_INJECT`` =
   0x01 and send a header H (context 0x0004, source 2, tag 3, handle 0x61). It
   is stored, its unexpected-list word is written with check bit 0 inverted,
   and ``ECC_INJECT`` reads 0 again. Then send a posted receive P1 (context
   0x0004, source 2, tag 4, descriptor 0x71) and, at the next edge, a header
   (context 0x0004, source 2, tag 4, handle 0x62). P1 must be stored, the
   header must hit P1, and ``ECC_CORRECTED`` must read 1. A posted receive
   (context 0x0004, source 2, tag 3, descriptor 0x72) must then hit H, and
   ``ECC_CORRECTED`` must still read 1.

#. Requests that write nothing. Write ``ECC_INJECT`` = 0x03 and send a header
   on context 0x0008 (source 1, tag 1). It is stored and its word written with
   two check bits inverted. A posted receive on context 0x0008 (source 1,
   tag 1) must return the error status and set ``STATUS.ecc_error``, and a
   header on context 0x0008 sent after it must also return, with the error
   status, within 20 cycles. Then, with all 1,024 entries of engine 0 in use,
   a header that misses on an engine-0 bin must return the overflow status,
   and a posted receive to the same bin sent after it must return within
   20 cycles.

#. First match in posting order. Send posted receives P1 (context 0x0000,
   any-source, tag 7, descriptor 0x81) and P2 (context 0x0000, source 1,
   tag 7, descriptor 0x82), then two headers (context 0x0000, source 1,
   tag 7). The first header must hit P1 and the second P2.

#. Unlink in the middle of a list. Send posted receives P1 (context 0x0252,
   source 1, tag 7, descriptor 0x91), P2 (context 0x0010, source 1, tag 7,
   descriptor 0x92) and P3 (context 0x0010, source 1, tag 7, descriptor 0x93),
   all in one bin. A header (context 0x0010, source 1, tag 7) must hit P2, the
   middle entry. Then a header on context 0x0010 must hit P3, a header on
   context 0x0252 must hit P1, and a further header on context 0x0010 must be
   stored.

Bank order
==========

``model/murphi/tmu_bank_order.m`` follows one bank of an engine cycle by
cycle, with the bank requests of ``WALKERS`` walkers and the order bits of the
bank arbiter. It gives the longest wait of a request under the bank rule of
release 1.2, and it shows that the rule of release 1.1 bounds no wait. A
request waits in every cycle in which it is held and not granted.

Walker behaviour
----------------

The model gives each walker every sequence of bank requests that the
following rules allow. The walker of release 1.1 keeps them, and a later
walker must keep them for the bounds below to hold.

* A walker holds at most one bank request at a time, a read or a write, until
  it is granted. A request can be granted in the cycle in which it is made.
* A walk is a sequence of reads followed by at most two writes. A walk that
  starts with no read has at most one write, and a walk may end with no
  write.
* After a read is granted in cycle c, the next read of the walk comes in cycle
  c + 3 at the earliest, because the word is captured and compared first.
* The first write can come in cycle c + 1 after the last read of the walk (the
  new entry of a miss, written after the old tail is read). It can go to any
  bank.
* The second write rewrites the old tail. It goes to the bank that the walk
  read the old tail from. It comes no sooner than one cycle after the first
  write is granted and no sooner than cycle c + 3, because the walker copies
  the old tail first.
* The first request of a walk comes no sooner than ``GAP`` cycles after the
  last grant of the walk before. In the design it is at least 8 cycles after
  a write grant and 7 after a read grant (*Clearwater-TMU specification*,
  subsection Bank arbitration).
* The bank of each request, the kind of the next request and any delay beyond
  the earliest cycle are free.

``REWRITE_BANK`` and ``TAIL_COPY`` set to false drop the last two conditions
on the second write, which can then go to any bank and come in cycle c + 2.

The bank grants one request a cycle. In release 1.2 (``AGE_ORDER`` false) it
grants writes first, and among the requests of one kind the walker that no
other requester is ahead of in the bank order. At the end of each cycle every
walker granted at any bank goes behind every walker that was not granted. The
design puts the higher walker number first among walkers granted in one cycle.
The model places them in every order instead, which includes the design's and
keeps the walkers symmetric. In release 1.1 (``AGE_ORDER`` true) the order
changes only when a walker starts a walk, and that walker becomes the
youngest.

Model
-----

The walkers are a scalarset, and one of them is observed. The model counts
the waits of the observed walker's requests on the modelled bank, which by
symmetry covers every walker. A cycle is a sequence of rules: the walkers make
their requests one after the other, the bank grants one, and the order bits
and counters are updated. The walkers act in the order of their state, so that
one set of requests is reached once. These choices keep the state space small
and remove no sequence of grants at the modelled bank:

* A request to another bank is granted in the cycle in which it is made. A
  request that waits there changes the modelled bank only through its grant,
  which is the same as a request made later.
* After a read, a walk can go on with reads or writes at any later cycle. A
  walk that ends after a read and the next walk that starts with a read are
  therefore one walk of the model, which allows more than the gap does. A
  second write that comes ``GAP`` cycles after the first is taken as the single
  write of a new walk.
* A read on the modelled bank that is made behind the observed walker's
  waiting read, or while the observed walker waits with a write, cannot be
  granted before that request. The model has the walker make it after that
  grant instead, which gives the same grants.

With ``FULL_ORDER`` true the model keeps every order bit. This does not
finish within 5 minutes for five walkers, so the runs with more than four
walkers use a cut that keeps only the bits between the observed walker and the
others and changes the model in three ways:

* The bank goes to any requester that the observed walker's bits allow, so the
  order among the other walkers is free. A walker granted in the same cycle as
  the observed one stays tied with it until one of the two is granted again,
  and either may then pass the other.
* The observed walker can read three cycles after any grant of its own and
  write one cycle after, whatever its walk.
* Only the waits of the observed walker's reads are counted. A write waits
  only for writes, and every walker that passes it goes behind it, so it waits
  at most ``WALKERS`` - 1 cycles.

Each change allows more than the full model, so a bound that holds in the cut
holds in the full model. With four walkers the cut gives the same longest
waits as the full model, 12 cycles at a gap of 4 and 9 at a gap of 8. With
five walkers it gives the same as the cut without the second change, 16
cycles at a gap of 6 and 14 at a gap of 8. The cut leaves out the checks of
the total order and of the single grant, which the full run makes.

The model checks these properties:

* No request of the observed walker waits more than ``WAIT_BOUND`` cycles.
* With every order bit kept, the bits form a total order after every cycle,
  and at most one walker is granted the bank in a cycle.
* No state is left without an enabled rule. A bank with requests and no
  requester that may be granted would be such a state.

Three covers confirm that the runs reach a request that waits the whole
bound, a write granted ahead of an older read, and four walkers granted in one
cycle. The first makes the bound of a passing run the smallest that holds.

.. list-table::
   :header-rows: 1

   * - Run
     - Walkers
     - Gap
     - Order bits
     - ``WAIT_BOUND``
     - States
     - Time at 4 threads
   * - ``tmu_bank_order``
     - 4
     - 4
     - all
     - 12
     - 4,190,296
     - 42 s
   * - ``tmu_bank_order_five``
     - 5
     - 6
     - cut
     - 16
     - 12,726,525
     - 128 s
   * - ``tmu_bank_order_age``
     - 4
     - 4
     - all, release 1.1
     - 12
     - about 14 million to the failure
     - 143 s

Results
-------

Release 1.2 gives the longest waits of a read below. A plain figure is the
smallest ``WAIT_BOUND`` that passes with the cover of the whole bound
reached, from the full model for four walkers and from the cut for five. A
figure with "or more" is the wait of the schedule described below. A gap of 8
is that of the design.

.. list-table::
   :header-rows: 1

   * - Walkers
     - Gap 4
     - Gap 5
     - Gap 6
     - Gap 8
   * - 4
     - 12
     - not run
     - not run
     - 9
   * - 5
     - no bound
     - 17
     - 16
     - 14
   * - 6
     - no bound
     - not run
     - not run
     - 16 or more
   * - 7
     - no bound
     - not run
     - not run
     - 24 or more
   * - 8
     - no bound
     - not run
     - not run
     - 38 or more

In the longest wait of five walkers at a gap of 6, the four other walkers are
ahead of the observed read. Each of them reads the bank once and then writes a
new entry and an old tail there, which takes 12 cycles. The first three to
finish then start walks that store into empty lists, and their single writes
reach the bank 6 cycles after their last grants, which adds 4 cycles. The
bound of 16 cycles for five walkers holds for every gap of 6 cycles or more,
and ``tmu_bank_order_five`` checks it at that gap. It does not hold at a gap
of 4 or 5.

At a gap of 4, four walkers whose walks store into empty lists write the bank
once every four cycles each, one after the other, and a read of a fifth walker
waits without end. The run with five walkers and a bound of 40 fails after
4,880,288 states (47 s). A walker can stay idle, so more walkers only add
behaviour, and six to eight walkers have no bound at that gap either. A larger
gap only removes behaviour, so a bound found at one gap holds at every larger
gap. The single writes fill the bank only when ``WALKERS`` - 1 is at least the
gap, so at a gap of 8 they do not fill it with up to eight walkers, which
alone bounds no wait.

The model gives no figure for six to eight walkers at a gap of 8. The cut
with six walkers was stopped after 305 million states and 67 minutes. The
figures in the table for them are waits of one schedule, which the rules
above allow. Every other walker is ahead of the read, reads the bank once,
writes a new entry there from the next cycle and the old tail from the third
cycle after its read, and then stores into empty lists every 8 cycles with one
write to the bank each. With writes served first, the read waits 16 cycles
with six walkers, 24 with seven and 38 with eight. The longest waits can only
be longer. The engine therefore takes four or five walkers.

The two conditions on the second write matter. With ``REWRITE_BANK`` and
``TAIL_COPY`` false, the other walkers read an old tail at another bank and
write the modelled bank in the next two cycles. Four walkers then have no
bound at a gap of 4 (the wait passes 40 cycles after 2,910,970 states in the
full model), and five walkers wait up to 17 cycles at a gap of 8. Five other
walkers fill the bank at that gap, each with a read at another bank and two
writes every 10 cycles, so six or more walkers have no bound.

With ``AGE_ORDER`` true, ``tmu_bank_order_age`` fails the bound of 12. The
observed walker starts a walk and becomes the youngest, while the three other
walkers, whose walks started earlier, read the bank every three cycles and
write it at the ends of their walks. The read has waited 13 cycles when the
check stops. Three walkers that read every three cycles keep the bank busy
for as long as their walks last, so in release 1.1 only the length of the
lists bounds the wait.
