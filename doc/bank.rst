Bank partition micro-architecture
=================================

``slc_bank`` is one bank of the cluster: 64 KB of data in eight ways of 128
sets, a sparse directory of 2,048 records, a transaction table, a spill engine
and the lane stations that carry the traffic of the banks further east. This
page describes how the RTL in ``rtl/`` implements the partition behaviour that
doc/interface.rst specifies. Read it when you verify the bank, place it, or
change one of its units.

Units
-----

===========================  ========================================================================
module                       contents
===========================  ========================================================================
``slc_bank``                 ports, local reset, clearing, stations, connections
``slc_bank_lookup``          lookup pipeline S0 to S5, directory verdict, fixed slot, credits, events
``slc_transaction_table``    ``TRANSACTION_ENTRIES`` entries, address match, return queues, arbiters
``slc_spill_engine``         eight spill trackers with address registers
``slc_bank_sequencer``       every array operation other than a lookup, dirty and replacement flops,
                             victim slots
``slc_directory_array``      four ``slc_sram_256x128``, the write buffer and the checks of the words read
``slc_dir_write_buffer``     13-entry directory write buffer with bypass
``slc_dir_ecc_encode``,      SEC-DED coder of a directory record, its syndrome and its correction
``slc_dir_ecc_check``,
``slc_dir_ecc_correct``,
``slc_dir_ecc_decode``
``slc_tag_array``            two ``slc_sram_64x256``
``slc_data_array``           sixteen ``slc_sram_256x128``
``slc_fill_buffer``          four ``slc_regfile_128x64``
``slc_bank_station_east``,   one registered station of a passing lane
``slc_bank_station_west``
``slc_find_first``           log-depth lowest-set-bit picker used by every arbiter
===========================  ========================================================================

The only parameter is ``TRANSACTION_ENTRIES``, with its default from
``slc_pkg``. It can be set from 12 to 40.

Lookup pipeline
---------------

A command on ``wi_l0_cmd`` in cycle *c* goes straight to the macro addresses and
into the S1 registers, without an input register. Beat 0 of its fixed-slot
response is on ``wo_l0_rsp_*`` in cycle *c* + 4 and beat 1 in *c* + 5.

=======  ========  =====================================================================
stage    cycle     work
=======  ========  =====================================================================
S0       *c*       tag macros (reads only) and directory macros capture the set
S1       *c* + 1   macro outputs, write-buffer bypass, syndrome and overall parity of
                   each directory word, tag parity, table match from the registered
                   line, comparison with the three older lookups, SNP_ACK delivered to
                   its slot, head of a return or victim queue taken
S2       *c* + 2   tag compare enables one way pair for beat 0, records corrected,
                   newest set contents and record compares registered, fill-buffer
                   beat 0 read for a late response
S3       *c* + 3   directory verdict, beat 0 registered or cancelled, beat 1 read,
                   entry allocation, joins and spills registered
S4       *c* + 4   beat 1 registered, entry allocation applied, new set built
S5       *c* + 5   new set encoded and pushed to the write buffer
=======  ========  =====================================================================

Only RD_SHARED and RD_UNIQUE read the tags. RD_*, WR_BACK, EVICT and replays
read the directory. SNP_ACK, RETURN, VICTIM and reserved opcodes leave both
macro ports free, so writes drain in those cycles.

S3 decides what a lookup does and which ways it writes, from compare results
that S2 has registered. S4 builds the records from that decision and the set
registered at S3, and every way forms the record that the lookup would write there
before the chosen way takes it. A lookup writes its directory set only when a
record changes. The new set, including every record that was corrected on the
way, is registered at S4, encoded in S5 and pushed to the write buffer in the
same cycle. The buffer drains in order in any cycle in which S0 holds no
directory read. A push retires any older live entry of the same set, so a
lookup bypasses from at most one buffer entry.

The directory words are checked at S1, where the macro output leaves time for
the syndrome trees. Words from the write buffer or the push were encoded by the
lookup itself, so S2 ignores their checks.

A lookup sees the newest contents of its set from four places, newest first.

=================================  ===================================  ===============
older lookup                       where its write is                   taken in
=================================  ===================================  ===============
one cycle ahead                    being built in S4                    see below
two cycles ahead                   being built in S4                    S2
three cycles ahead                 S5 register                          S2
four or more cycles ahead          being pushed, write buffer or macro  S1
=================================  ===================================  ===============

S2 compares the line with each source on its own and then selects the result,
so no compare waits for a selected record. For the set being built in S4 it
compares every record that the build can choose from its register.

The lookup one cycle ahead is not forwarded. When it writes the same set, S3 of
the younger lookup holds back unless that write leaves its record alone.

======================================  ================================================
younger lookup at S3                    handling
======================================  ================================================
read or WR_BACK whose record hit sits   stacked: S4 builds on the set that the lookup
in a way the older one does not touch   ahead has just written
EVICT                                   stacked, and S4 takes its record from where the
                                        lookup ahead left it
any other read                          deferred like a read behind a pending outcome,
                                        no fixed-slot DATA, RETRY without an entry
any other WR_BACK                       answered late, replayed from its held entry
replay                                  never meets this case, since a replay waits at
                                        S0 while the lookup just ahead reads its set
======================================  ================================================

Because the top issues nothing but a SNP_ACK in the cycle after a read, this
only meets a read after a WR_BACK, an EVICT or a replay of the same directory
set.

Each lookup carries to S4 the ways whose record its write changes or displaces.
A stacked lookup touches only its own record, and a stacked EVICT of the line
ahead only the way that the lookup ahead wrote, so a lookup can be stacked on one
that was itself stacked. An EVICT whose record the write ahead displaces, as the
victim of a new record or by a swap with a refetched one, changes nothing. A
replay ahead that repairs only the summary of a way leaves its record in place,
so a lookup of that record is stacked and builds on the repaired summary.

Entry allocation, joins and spills decided at S3 are registered and applied at
S4. The table match that a lookup makes at S1 sees every entry applied until
then, and a lookup in S1 to S3 adds an entry applied in its own cycle from a line
compare with S4.

Lookup credits
~~~~~~~~~~~~~~

Every command except RETURN and VICTIM holds one of the top's 12 credits. The
credit returns on ``wo_l0_credit`` in the cycle after S3 when the lookup writes
nothing, or two cycles after the lookup's directory write leaves the buffer. The
retire is registered before it is counted, because a drain depends on the own
lane's command of the same cycle. The verdict of S3 arrives late, so it only
chooses between credit counts prepared from registers. Replays hold no
top credit. One replay at a time runs under the bank's own replay token, which
is released when its write leaves the buffer or when it writes nothing. The
buffer therefore holds at most 13 writes. Holding top credits for replays
instead deadlocks: entries waiting for a crossing writeback can hold every
credit, and the writeback then never issues.

Fixed-slot reads own the data macros of their way in both beats, so reads of one
way in every read slot would keep the sequencer off that way for ever, and the
misses that wait for their installs would never answer. When a sequencer access to
the data macros has been refused for eight cycles, the lookup therefore keeps its
credits back until that operation finishes. The top runs out of credits for the
bank and the way falls free. Each install among such reads then takes about 40
cycles, against about 19 alone, and the port of the reads loses up to 22 cycles of
``upN_req_ready`` for each. In the table_full run 11 finished misses came back
within 413 cycles of their fill data among such reads, against 202 cycles alone
(run 272). Holding the credits until the whole queue was
done brought the misses back sooner but held ``up1_req_ready`` low for 202 cycles,
so it was not kept.

A replay needs a cycle without a lane command in which the lookup at S1 does not
read its directory set, and the write of the replay before must have left the
buffer. Reads of the set in every read slot, EVICTs or WR_BACKs in every cycle, or
directory reads that keep the buffer from draining would deny it that for as long
as the top has credits. When the table has offered a replay for eight cycles
without its being taken, the lookup therefore keeps its credits back until it is
taken. The top then sends at most the 12 commands it still has credits for, and
RETURN and VICTIM read no directory and leave the next cycle free, so an offered
replay is taken within 70 cycles. Only an entry without dependencies is offered,
so the hold never waits for a lane command.

Directory records and tags
--------------------------

A record is 64 bits. Bits [56:0] are the data fields of ``slc_pkg`` (tag,
presence, state, spill summary). Bits [62:57] are six group checks and bit 63 is
an overall parity bit (Ugryumov, Digital Circuit Design, 3rd ed., section 2.7).
Codeword positions 1 to 63 hold the checks at positions 1, 2, 4, 8, 16 and 32.
Data bit *j* sits at the *j*-th remaining position in ascending order (data bit 0
at position 3, data bit 56 at position 63). Check *i* makes the parity of the
positions with bit *i* set even, and bit 63 makes the whole record even.

===================  ===============  ===============================================
syndrome             overall parity   result
===================  ===============  ===============================================
zero                 even             no error
any                  odd              one error, corrected (a check-bit error leaves
                                      the data as read)
non-zero             even             uncorrectable
===================  ===============  ===============================================

An uncorrectable record is taken as unique to all 16 agents. Its tag and spill
summary are kept as read and its summary is marked valid, so a matching read
back-invalidates every agent other than the requester, and the spill slot stays
tracked. An all-zero record is a valid codeword with state invalid, which is
what clearing writes.

A tag entry is 32 bits: tag [24:0], valid [25], spill [26], even parity over the
whole entry [27], zero [31:28]. A way with a parity error counts as invalid.
The tag of a spill line is bit 7 of its directory set.

Record *w* of a spill line is in beat *w*\ [2] of the line, at bits
64·\ *w*\ [1:0] of the 256-bit beat, so records 0 to 3 sit in beat 0.

Directory verdict
~~~~~~~~~~~~~~~~~

The spill summary of way *w* describes slot *w* of the spill line, whatever
record way *w* holds. A record that is replaced keeps that summary unless its
own victim goes into the slot.

For a request without a matching record and without a summary match, a record
is allocated in the first invalid way. If every way is valid, the victim is the
first way whose spill slot is free, or else a rotating way. The victim record is
handed to the spill engine, and the new record's summary names it. A lookup whose
victim finds no free tracker answers RETRY and writes nothing.

A lookup that must displace a record also answers RETRY and writes nothing while a
table entry of the displaced record's line is valid, or while a tracker holds a
record of the directory set. This covers the victim of an allocation and the
record that a refetch replay swaps out of its way, so a line has one record at a
time and only its holders are back-invalidated. The check compares the eight
ways' tags at S3 with the lines of the table entries, including the entry
allocated in that cycle. A retried replay sends RETRY as its late response.

Transaction table
-----------------

An entry is allocated at S3 by a lookup that cannot finish in its fixed slot.

* A read that misses the cache, needs a back-invalidation, or refetches.
* A read with an older same-line entry or tracker, or with a same-line lookup
  one to three cycles ahead. Its fixed slot is cancelled.
* Every accepted WR_BACK, to hold its line until it is in the data array.

The table has one entry more than ``TRANSACTION_ENTRIES``, and only WR_BACK
takes that entry (doc/interface.rst gives the reason). Reads take the highest
free entry below it. A WR_BACK writes its two beats, through a lane register,
into the fill-buffer slot of its entry, which is the extra one when that is
free and else the lowest free entry. That entry is held until S3, then
allocated or released at S4. While the extra entry is taken, the lowest free
entry can be the one that a read at S3 takes in the same cycle. The WR_BACK is
then not held and answers RETRY, because S0 cannot wait for the read's verdict.
A lookup that needs an entry and finds none answers RETRY. EVICT and SNP_ACK
never take an entry. An EVICT of a line with a pending entry, tracker or
same-line lookup ahead changes nothing and completes with DONE.

The directory is updated eagerly at S3, in pipeline order. An entry then waits
for every older entry and tracker of its line (a dependency vector that clears
bit by bit), performs its actions, and answers through a RETURN slot.

An entry that refetches learns its outcome only at its replay. A read behind
such an entry is deferred, so outcomes are applied in serial order. It changes
nothing at S3, takes an entry, and replays once its dependencies clear. A
deferred replay that finds only a summary match starts a real refetch.

Writebacks wait for no entry or tracker to finish, because other entries and
trackers may be waiting for them to join. Instead, older entries of the line
whose outcome is still to come wait for the writeback's install, so an accepted
writeback is ordered first. A writeback's replay takes no tracker dependency
either, since a tracker may wait for an entry that waits for the writeback to
join.

================  ===============================================================
entry flag        meaning
================  ===============================================================
``refetch``       spill-line record to be read, then the lookup replayed
``write_spill``   record displaced by a refetch to be written into the spill line
``targets``       agents to back-invalidate, cleared only by the answer
``joined``        a crossing WR_BACK joined, the entry waits for its install
``data_needed``   the line is not yet in the entry's fill-buffer slot
``dram_needed``   the fetch missed, a miss read is due or in flight
``install``       the slot holds a line to write into the data array
``late``          a late response is due, ``kind`` gives DATA, DONE, ERROR or RETRY
================  ===============================================================

A read gets its line into its slot from a SNP_ACK with data, from a fetch that
copies it out of the data array, or from DRAM. A late response waits for the
install of its line, so the line is in the cache once the response has left. A
late DATA response is always read from the fill buffer. An entry is freed once
its response has left and its install has finished.

A WR_BACK from an agent that is a target of a waiting entry or tracker of the
same line joins it, whether the back-invalidation has been sent or not, and
whether the WR_BACK is accepted from its own record or by the join alone. The
match is by line. It includes entries allocated in the two cycles before the
WR_BACK reaches S3, and trackers that the sequencer gives the line while the
WR_BACK is at S2 or S3. The WR_BACK is accepted with DONE and installs its
line. The waiting entry or tracker adds it to its dependencies and completes
after the install.

Late responses are queued per port in the order in which they became ready. One
``return_request`` pulse is sent for each, and a RETURN slot sends the head of
its port's queue.

Spill engine
------------

A tracker is taken at S3 for each victim record. It holds the directory set, the
slot and the record, and asks the sequencer to spill it. If the slot's summary
was valid, the victim displaces another record. The displaced line is known
only by set and partial tag until the sequencer reads the slot. Until then, the
tracker covers every line with that set and partial tag, and younger lookups and
refetching entries of such a line wait for it. The sequencer then reads the old
record, loads its line and presence into the tracker's address register, and
writes the victim in its place. The tracker waits for older entries of that line
that do not wait for it, and sends its back-invalidation with snoop slot 56 +
*t*. When a spill line is evicted, all eight trackers are reserved and each valid
record gets one. Dirty data from an answer lands in fill-buffer slots 56 to 63
and is installed as a dirty line. Tracker addresses are matched like table
entries.

A writeback of a line that a tracker covers only by set and partial tag is not
decided at S3, because whether its agent holds the line is known only once the
tracker has read the slot. It takes its entry, as a writeback behind the write
of the lookup one ahead does, and replays until no such tracker covers it. The
replay then joins the tracker if the line and the agent match, and otherwise
completes from the directory, with ERROR for an agent that holds nothing. The
tracker never waits for the writeback before it has read the slot, so the
replays end.

A tracker turns busy at the end of the cycle in which it is taken or assigned,
so a lookup at S3 takes a victim tracker only while no victim and no assignment
from the sequencer is on its way in that cycle. A lookup that passed the table
match before a tracker was taken or given its line sees it all the same. S1 adds
the tracker that the sequencer assigns to its line in that cycle, S2 adds those
assigned in that cycle and the next, and S3 adds the tracker taken by a
displacing spill while the lookup was at S2.

An eviction of a spill line reads all eight slots before it assigns them. From the
cycle in which the sequencer chooses to evict a spill line until its last
assignment has settled, every replay of that directory set goes back to
refetching, because the eviction may give a tracker the record that the replay
carries. The eviction skips a slot whose record a refetch swapped into a way
before the eviction started and whose displaced record is still to be written.
That record is live in its way, and the entry writes the displaced record into
a new spill line afterwards.

A refetch reads the record of its slot into the entry, then replays the lookup
through S0 in a cycle without a lane command. The directory macros read the set of
the replay that the table offers in every such cycle, and the replay enters S0 only
if its entry still has no dependency, so the dependency logic stays off the macro
inputs. A read that is not taken only keeps the write buffer from draining in that
cycle. The table offers the entries that want a replay in turn, starting after the
entry replayed last, so an entry that wants a replay is replayed after at most
``TRANSACTION_ENTRIES`` others, so within ``TRANSACTION_ENTRIES`` + 1 times the wait of
an offered replay (910 cycles at 12 entries). At S3 the replay swaps the record
into its way if the summary still names it. The displaced record goes back into
the slot, and the entry writes it through the sequencer.

A refetching entry that comes to wait for a writeback or a tracker of its line
reads its slot again once they are done, because they may change the slot
before its replay. This holds also when its read is already queued.

Summaries go stale when a spill line is evicted, so two ways can name one line.
A replay that reads another record from a slot that its summary still names
repairs that summary from the record it read. It then tries the next way that
names the line. A replay whose slot was taken by another victim while it waited
tries the next way too, and leaves the summary alone. Only when no way is left
does it continue as a plain miss. A read replay that finds its line covered by a
tracker writes nothing and goes back to refetching behind the tracker.

Sequencer
---------

The sequencer runs one operation at a time, in request order, and reads the tag
set again for each. This order is what places a refetch behind any fill,
eviction or spill of the same cache set that came before it. Spill-line reads,
spills and installs are not queued while a swap's spill-line write is waiting to
be queued, because they would read the record that the swap took out of its
slot. An entry keeps the kind of operation it queued, since its state can
change before the operation runs.

================  ===========================================================
operation         steps
================  ===========================================================
fetch             tag read, on a hit copy both beats into the slot
install           tag read, on a hit write both beats, else pick a way, send a
                  dirty victim to a victim slot, invalidate the tag, wait two
                  cycles, write both beats, write the new tag
read spill        tag read, read the beat of the record, decode it
write spill       read, modify and write the beat of the record
spill             as write spill, after back-invalidating an old occupant
================  ===========================================================

An operation that needs a spill line that does not exist allocates one, never in
place of another spill line, and zeroes it. An install may evict a spill line
only when all eight trackers are free. Otherwise it takes the next way that is
not a spill line. The replacement state is a tree pseudo-LRU per set, touched
by hits, installs and every spill-line access.

Victims wait in the fill-buffer slots between those of the entries and those of
the trackers. Up to 39 entries, slots 40 to 55 give one victim slot for each
writeback credit. At 40 entries the table's extra entry takes slot 40, which
leaves the 15 victim slots 41 to 55. A victim is announced on
``victim_request`` when the bank holds a writeback credit, and sent in the next
VICTIM slot with ``mem_write``. A miss read of a
line whose victim still waits here is held back until the victim has left, so
DRAM is never read before the victim's write.

================  =================================================
fill-buffer slot  use
================  =================================================
0 to E            transaction entries (E = ``TRANSACTION_ENTRIES``)
40 to 55          victim lines, 41 to 55 at E = 40
56 to 63          spill trackers
================  =================================================

Hazards
-------

==========================================  ==========================================================
hazard                                      handling
==========================================  ==========================================================
lookups of one set two or more cycles       forwarding from the S4 build, S5, the push in S5 and the
apart                                       write buffer
lookup one ahead writes the same set        the younger one is stacked on that write or deferred,
                                            see the lookup pipeline
same line one to three cycles apart         comparison at S1 cancels the younger fixed slot, the
                                            younger depends on the entry the older allocates
line with a pending entry or tracker        registered table match, dependency vector
hit on a line whose way is being replaced   tag invalidated first, data written three cycles later,
                                            new tag written last
WR_BACK crossing a back-invalidation        joinable entries and trackers, see above
outcome of an older entry still to come     younger reads defer, writebacks go first
record displaced from its spill slot        tracker covers the line by set and partial tag until
                                            the slot is read, a writeback replays until then
record displaced from a directory way       RETRY while its line has an entry or a tracker holds a
                                            record of the set
tracker taken or assigned after the match   added at S1 to S3 from the spill and assignment of the
                                            cycle, and from the sequencer's next assignment
replay during a spill-line eviction         goes back to refetching, slots swapped out before the
                                            eviction are skipped
stale or duplicate summaries                repair on replay, then the next way
entries all waiting for writebacks          the table's extra entry takes writebacks alone
read at S3 and WR_BACK at S0 after the      the WR_BACK is not held and answers RETRY
last free entry
refetch against fill, eviction or spill     single sequencer in request order, fresh tag read
refetched slot changed before the replay    the slot is read again once the change is done
miss read of a line whose victim waits      the miss read waits until the victim has left
spill line evicted while in use             only with all trackers free, a later refetch finds no
                                            spill line and continues as a miss
sequencer against fixed-slot hits           hits own their way pair, the sequencer waits a cycle, a
                                            read behind an older request reads no beat 1, and after
                                            eight refused cycles the lookup keeps its credits back
replay against lane commands                the replay waits while the lookup ahead reads its set,
                                            after eight offered cycles the lookup keeps its credits
                                            back
sequencer against lane beats                lane beats own the fill-buffer write port
==========================================  ==========================================================

Events
------

``wo_l0_event`` pulses for one cycle. A lookup is any lane command except RETURN
and VICTIM. A hit or a miss is an RD_* lookup whose line is or is not in the
cache when it is looked up. A retry is a RETRY response, fixed or late. A
back-invalidation is each snoop sent. A spill is each victim record taken, and a
refetch is each lookup that starts one. ECC events come from lookups that read
the macros, and from spilled records read by a refetch, a spill or an eviction.
``wo_l0_ecc_record`` gives the directory set and the way or slot of the lowest
record in error.

Reset and test
--------------

``wi_l0_rst_n`` is registered once in the bank. After it rises, the bank clears
the directory and tags for 256 cycles, then raises ``wo_l0_ready`` (257 cycles
after the first cycle with ``wi_l0_rst_n`` high). Every register uses a
synchronous reset. Wide payload registers of the write buffer and the stations
have no reset and sit behind ``slc_clock_gate``, whose enable includes the
local reset and whose test enable is ``scan_en``. ``scan_out`` is tied low and
``scan_in`` is unused, because scan is stitched in the layout.

The local reset reaches banks 2 and 3 only after the lane stations in front of them,
so the bank's assertions are disabled until a reset cycle has been seen. Each unit
with assertions keeps a flag for this outside synthesis (``reset_seen``), and you can
start the testbench from random register values (``+verilator+rand+reset+2``)
without a bank assertion firing.

What was run
------------

Verilator lint (``--lint-only -Wall``, the partition's files with the macro
models) at 12, 39 and 40 entries reports nothing in the project's units. Its
warnings are the unused parameters of ``slc_pkg`` and those of the macro models.

The top-level testbench in tb/ was run in Verilator with assertions on, on the
RTL of commit 320e63a (run 360). At 12 entries the twelve runs pass with seed 1,
and random, random_dense, spill, crossing and same_line pass with seeds 2 and 3.
With a copy of ``slc_pkg`` at 39 and 40 entries, the same five runs pass with
seeds 1 and 2. The table_full run does not fit those sizes, because it expects
hits to be answered in their fixed slot right after its preload, while the
installs of the preload are still queued. From a random start state
(``+verilator+rand+reset+2``), same_line, random and reset_clk pass with seeds 1
and 2, and no bank assertion fires. On the RTL of commit 8ae79c1 the twelve runs
and evict_burst pass with seed 1 at 12 entries (run 379), and ``make
bench-sizes`` passes its eleven runs at 12, 39 and 40 entries (run 371, 726 s on
2 threads with its three builds).

The project's synthesis script at the slow corner gives 87,767 cells (21,232
registers) at 12 entries. Its estimate of the layout misses the 714 ps clock by
25 ps, on the path from the station register of ``u_east0`` to
``eo_l0_cmd_valid``, which comes straight from that register. Placed at the slow
corner (run 370), the partition has 115,416 cells at 62.77% of its core and
misses by 39.0 ps. The worst paths run from the table's lines into the lookup's
credit and response registers, from the own lane into the enables and addresses
of the tag and directory macros, and from the table's dependencies into the
replay pick.

Not implemented yet
-------------------

* An EVICT of a line whose record is spilled completes with DONE and leaves the
  spilled presence bit, which only costs a later back-invalidation.
* Under heavy contention on a few lines, most requests are answered RETRY, nearly
  always for want of an entry, and more so now that late responses wait for
  their installs.
* The directory victim is picked by summary and a rotating way, with no
  replacement state of its own.
* Under heavy contention the single sequencer limits late responses.
