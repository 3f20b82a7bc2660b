Caracara-SLC interface
======================

Caracara-SLC is a system-level cache cluster that sits between the coherent
interconnect and one LPDDR5X memory controller. It holds 256 KB of data in four
banks and a sparse snoop directory of 8,192 records that tracks which upstream
agents hold which lines. Every request enters at one of two upstream ports,
back-invalidations leave on the snoop channel, and misses go to DRAM over AXI4.
This document gives what you see at the ports and registers, and is complete
enough to verify the cluster from.

All ports except the APB port are synchronous to ``clk``. The APB port is
synchronous to ``apb_pclk``, which is asynchronous to ``clk``.

Addresses
---------

A line is 64 bytes and a physical address is 40 bits. Requests and snoops carry
the line address, which is address bits [39:6] (34 bits). Bits [7:6] select the
bank, so consecutive lines go to different banks.

========================  ==============  ===================================
use                       address bits    notes
========================  ==============  ===================================
bank                      [7:6]           bank 0 to 3
cache set                 [14:8]          128 sets of 8 ways in each bank
cache tag                 [39:15]         25 bits
directory set             [15:8]          256 sets of 8 records in each bank
directory tag             [39:16]         24 bits
partial tag               [29:16]         the low 14 bits of the directory tag
========================  ==============  ===================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ==========================================================
port                dir    description
==================  =====  ==========================================================
``clk``             in     main clock, 1.4 GHz (0.714 ns)
``rst_n``           in     reset of ``clk``, active low, may be asserted in any cycle
``apb_pclk``        in     APB clock, 100 MHz
``apb_presetn``     in     reset of ``apb_pclk``, active low
``scan_en``         in     scan shift enable, 0 in functional operation
``test_mode``       in     test mode, 0 in functional operation
``scan_in[18:0]``   in     scan chain inputs
``scan_out[18:0]``  out    scan chain outputs
==================  =====  ==========================================================

Upstream ports
~~~~~~~~~~~~~~

There are two identical ports, ``up0_`` and ``up1_``. ``N`` stands for 0 or 1.

=========================  =====  ======  ===============================================
port                       dir    width   description
=========================  =====  ======  ===============================================
``upN_req_valid``          in     1       request valid
``upN_req_ready``          out    1       request accepted when valid and ready are high
``upN_req_payload``        in     128     request fields, below
``upN_wd_valid``           in     1       write-data beat valid
``upN_wd_ready``           out    1       write-data beat accepted
``upN_wd_data``            in     256     write-data beat
``upN_rd_valid``           out    1       response beat, always taken
``upN_rd_resp``            out    2       0 DATA, 1 DONE, 2 RETRY, 3 ERROR
``upN_rd_id``              out    8       transaction id of the request
``upN_rd_last``            out    1       last beat of the response
``upN_rd_data``            out    256     data beat, zero unless DATA
=========================  =====  ======  ===============================================

Request payload fields:

=========  =======  ==========================================================================
bits       field    description
=========  =======  ==========================================================================
[2:0]      opcode   0 RD_SHARED, 1 RD_UNIQUE, 2 WR_BACK, 3 EVICT, 4 SNP_ACK
[6:3]      source   requesting agent, 0 to 15, its bit in the presence vector, ignored on
                    SNP_ACK
[14:7]     id       transaction id, returned on ``upN_rd_id``, ignored on SNP_ACK
[48:15]    line     line address, address bits [39:6]
[56:49]    snoop    SNP_ACK only: the snoop id being answered, ignored on other requests
[57]       data     SNP_ACK only: two write-data beats carry the dirty line, ignored on other
                    requests
[58]       pending  SNP_ACK only: a WR_BACK of this line from a target is outstanding, ignored
                    on other requests
[127:59]   zero     must be zero
=========  =======  ==========================================================================

Opcodes 5 to 7 are reserved. A request with a reserved opcode completes with
ERROR from the top and changes nothing. Payload bits [127:59] are not checked.

Snoop channel
~~~~~~~~~~~~~

==================  =====  ======  ==========================================
port                dir    width   description
==================  =====  ======  ==========================================
``snp_valid``       out    1       back-invalidation valid
``snp_ready``       in     1       accepted when valid and ready are high
``snp_payload``     out    64      fields, below
==================  =====  ======  ==========================================

=========  ========  =============================================
bits       field     description
=========  ========  =============================================
[33:0]     line      line address, address bits [39:6]
[49:34]    targets   presence vector of the agents to invalidate
[57:50]    snoop id  bank in [57:56], tracking slot in [55:50]
[63:58]    zero
=========  ========  =============================================

AXI4 master
~~~~~~~~~~~

The memory port is an AXI4 master with 256-bit data, 40-bit addresses and
8-bit ids. Every burst is two beats of a full line (``axi_*len`` 1,
``axi_*size`` 5, ``axi_*burst`` INCR, ``axi_wstrb`` all ones). The ports are
``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``,
``axi_awvalid``, ``axi_awready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``,
``axi_wvalid``, ``axi_wready``, ``axi_bid``, ``axi_bresp``, ``axi_bvalid``,
``axi_bready``, ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
``axi_arburst``, ``axi_arvalid``, ``axi_arready``, ``axi_rid``, ``axi_rdata``,
``axi_rresp``, ``axi_rlast``, ``axi_rvalid`` and ``axi_rready``, with the
widths of the AXI4 specification.

A read id is the bank in [7:6] and the bank's transaction entry in [5:0]. A
write id is ``{2'b11, line[5:0]}``, computed from address bits [11:6], so that
writes to one line always share an id and reach DRAM in the order in which they
were issued. The cluster never has two reads with one id outstanding. R beats
of different ids may interleave. ``axi_rresp`` and ``axi_bresp`` are not
checked, so a memory error is not reported upstream.

APB port
~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
``apb_pslverr`` follow APB3. Registers are 32 bits at word addresses. Every
access takes a handshake into ``clk`` and back, so ``apb_pready`` is high no
earlier than the fourth rising edge of ``apb_pclk`` after the edge that starts
the access phase.

Upstream protocol
-----------------

Requests
~~~~~~~~

A request is accepted in the cycle in which ``upN_req_valid`` and
``upN_req_ready`` are both high. The cluster holds ``upN_req_ready`` low from the second ``clk``
edge after ``rst_n`` falls (the reset synchronizer) until every bank has
cleared its tags and directory after reset. Otherwise ``upN_req_ready`` never waits for a bank's transaction table
or fill buffer. It can fall for a few cycles while the request ahead waits for
its bank's lookup credits, its issue slot, or its write data.

WR_BACK and a SNP_ACK with the data bit set are followed by exactly two beats
on ``upN_wd_*`` (bytes 0 to 31, then bytes 32 to 63). Write-data beats belong
to the data-carrying requests of the same port in the order in which those
requests are accepted. A beat may be sent before, with or after its request.

Responses
~~~~~~~~~

Every request except SNP_ACK gets exactly one response on the read channel of
the port that it came in on, with its id. ``upN_rd_valid`` has no ready,
because the interconnect reserves room before it sends a request.

=============  ===================================================================
response       meaning
=============  ===================================================================
DATA           two beats, ``upN_rd_last`` on the second, with the line's current data
DONE           one beat with ``upN_rd_last``, no data
RETRY          one beat with ``upN_rd_last``; the request had no effect, send it again
ERROR          one beat with ``upN_rd_last``; the request had no effect
=============  ===================================================================

Responses of one port may come back in any order, including responses to
requests with equal ids. The two beats of one DATA response are in consecutive
cycles.

Outcome of each request
~~~~~~~~~~~~~~~~~~~~~~~

In the table, *a* is the requesting agent and *X* the line. The directory state
of a line is invalid (no holder), shared (one or more holders, all clean) or
unique (exactly one holder, which may have modified the line).

==========  ========================================================================  ==========
request     outcome                                                                   response
==========  ========================================================================  ==========
RD_SHARED   If another agent holds *X* unique, it is back-invalidated first and its   DATA
            dirty line, if any, is taken. *a* then holds *X* shared with any other
            shared holders.
RD_UNIQUE   Every holder other than *a* is back-invalidated first. *a* then holds     DATA
            *X* unique and alone.
WR_BACK     *a* must hold *X* unique. The line is written into the cache as dirty,    DONE
            and *a* no longer holds *X*. A WR_BACK from an agent that holds *X*
            neither unique nor under a pending back-invalidation changes nothing.     ERROR
EVICT       *a* drops a clean copy and no longer holds *X*. An EVICT of a line that   DONE
            *a* does not hold changes nothing and completes with DONE.
SNP_ACK     Answers one back-invalidation, named by its snoop id. It always           none
            proceeds. With the data bit, its two beats are the dirty line.
==========  ========================================================================  ==========

Any request except SNP_ACK and EVICT can complete with RETRY when its bank has
no free transaction entry or fill-buffer slot for it, or when its directory set
is full and the spill engine has no room to take the victim record. A bank
holds at most 12 waiting reads (``TRANSACTION_ENTRIES``), and a read that needs
an entry while all 12 are taken completes with RETRY. The bank has one entry
more, which only WR_BACK takes, and a second waiting WR_BACK takes one of the
12. Without the extra entry, reads waiting for crossing writebacks could fill
the table and the WR_BACK that they wait for would be retried forever. A RETRY
changes nothing, so you send the request again unchanged. Write data of a
retried WR_BACK is discarded, and the agent sends both beats again with the
repeated request.

The data returned by DATA is always the newest value of *X*: the last
WR_BACK or dirty SNP_ACK data, else the data last read from DRAM.

Back-invalidation
~~~~~~~~~~~~~~~~~

A back-invalidation on ``snp_*`` names a line and the agents that must drop
it. The interconnect delivers it to every target, gathers their answers and
returns one SNP_ACK with the same snoop id and line on either upstream port.
A target answers as follows:

* If it holds the line dirty, it drops it and the SNP_ACK carries the data
  (data bit 1).
* If it holds the line clean, or no longer holds it, it drops it and answers
  without data.
* If it is writing the line back, it answers without data and sets the
  pending bit. An agent is writing a line back from the cycle in which it
  decides to send WR_BACK until that WR_BACK's DONE reaches it, including
  while the WR_BACK waits to be sent again after RETRY. Its WR_BACK still goes
  out and completes with DONE, and its data is the one that the waiting
  request receives.

A target must answer without waiting for its own pending reads to the same
line. The cluster sends read data of a line before any later back-invalidation
of that line, and the interconnect must deliver the two to an agent in that
order.

Back-invalidations come from three causes: RD_SHARED and RD_UNIQUE as in the
table above, room made in a full spill line, and the eviction of a spill line.
In the last two cases no request waits for them, and the records involved are
removed from the directory.

Requests that meet
~~~~~~~~~~~~~~~~~~

The cluster serializes all requests to one line in the order in which their
bank takes them. Every outcome is that of some serial order, and the rules
below say which orders are possible.

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
Two requests to one line from one port       Taken in the order accepted.
Two requests to one line from both ports     Either order. Both ports' requests that are
                                             accepted in one cycle are taken round-robin.
A request to a line that has a pending       It waits behind the pending one, takes its own
request (miss, back-invalidation, refetch)   transaction entry, and sees that request's result.
                                             With no free entry it completes with RETRY.
Same-line requests 1 to 3 cycles apart      The younger one is not answered at the fixed
                                             latency. It waits for the older one and sees its
                                             result.
WR_BACK crossing a back-invalidation of      The back-invalidation's SNP_ACK comes back with
the same line from the same agent            the pending bit. The waiting request completes only
                                             once the WR_BACK arrives, and receives its data.
                                             The WR_BACK completes with DONE.
Directory refetch against a fill, eviction   The bank orders them by their arrival and never
or spill in the same cache set               evicts a spill line that is being read or written.
Reads against the writeback buffer           A read miss of a line whose victim write has no
                                             B response yet is issued to DRAM after that
                                             response.
Two victim writes of one line                They share an AXI id and reach DRAM in order.
==========================================  ==================================================

Rules that the protocol models settled (doc/protocol_models.rst gives the
counterexamples behind them):

* A WR_BACK that waits behind an older request of its line joins any
  back-invalidation of that line to its agent that is sent later, by a
  transaction entry or by the spill engine, and completes with DONE.
* A waiting request completes once it has the SNP_ACK and, when the pending bit
  was set, the joined WR_BACK. The two can arrive in either order, and the
  WR_BACK can join before the back-invalidation reaches its agent.
* Dirty data that a SNP_ACK brings is written into the cache as dirty before
  the waiting read completes, and the requester receives the line clean.
* A read miss is not sent to DRAM while a victim of its line waits in the bank
  for a VICTIM slot, nor while its write has no B response.
* A request whose record must displace a directory victim gets RETRY while the
  victim's line has a pending request or the spill engine is still moving a
  record of that set.
* EVICT never waits or retries. On a line with a pending request, or whose
  record is spilled or being moved, it changes nothing and completes with DONE.
  The presence bit that it leaves costs at most one needless back-invalidation.
* A record whose presence vector becomes empty is freed. RD_SHARED always
  grants a shared copy, even when no other agent holds the line.

Fairness of RETRY is not guaranteed. A bank that has late responses waiting
gets a return slot at least every fourth issue slot, so retried reads that fill
the port cannot hold a finished miss back for ever. The time from a miss's fill
data to its first response beat has no bound in cycles. Fill data gives way to
write data on the lanes, and the line's install waits behind the bank's other
array operations, where an install that evicts a dirty line waits for a free
victim slot and so for B responses.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A read whose line is in the cache and whose directory record allows it
returns at a fixed latency, the same for every bank. The latency is counted
from the cycle in which the request is accepted to the first read beat,
without contention, and is at most 12 cycles. It covers a read that hits the
directory, and a read that misses the directory and finds no spill-summary
match. A miss to DRAM, a back-invalidation and a refetch take longer, and
their responses come back in cycles that no fixed slot holds.

Each bank takes one lookup per cycle while lookups write nothing to the
directory, and one lookup every two cycles when every lookup writes. A stream
of RD_SHARED hits in which no bank receives more than one read every two cycles
returns one read beat per cycle on each port.

Registers
---------

Registers live in ``clk``. Every APB access is carried into ``clk`` by a
request and acknowledge handshake with held data, and a counter is read from a
snapshot taken when the access arrives in ``clk``. Writes to read-only
registers and accesses to unused addresses complete with ``apb_pslverr`` high
and change nothing. An access whose ``apb_paddr[1:0]`` is not zero is an access
to an unused address.

===============  =========  ======  ======================================================
address          name       access  description
===============  =========  ======  ======================================================
0x000            ID         RO      0x534C_4301
0x004            CONTROL    RW      bit 0 counters enable (reset 1), bit 1 clear counters
                                    (reads 0, clears all counters when written 1), bits
                                    [31:2] read 0 and are ignored on writes
0x008            STATUS     RO      bits [3:0] bank ready (tags and directory cleared)
0x010            ECC_LOG    RO      bit 31 valid, bit 30 uncorrectable, [13:12] bank,
                                    [10:3] directory set, [2:0] way; the first error
                                    since the last clear
0x014            ECC_CLEAR  WO      writing any value clears ECC_LOG, reads 0
0x100 + 0x20*b   counters   RO      bank *b*: +0x00 lookups, +0x04 hits, +0x08 misses,
                                    +0x0C retries, +0x10 back-invalidations, +0x14 spills,
                                    +0x18 refetches, +0x1C corrected ECC errors
===============  =========  ======  ======================================================

Counters are 32 bits and wrap. They count every event, including back-to-back
events in consecutive ``clk`` cycles.

===================  =========================================================
counter              event
===================  =========================================================
lookups              any request of the bank except the top's RETURN and VICTIM
                     slots (SNP_ACK counts)
hits                 RD_SHARED or RD_UNIQUE whose line is in the cache when looked up
misses               each lookup of a RD_SHARED or RD_UNIQUE whose line is not
                     installed in the cache, so a read that is retried, or that
                     finds its line's fill still pending, counts at every lookup
retries              each RETRY response of the bank, fixed or late
back-invalidations   each back-invalidation sent
spills               each victim record taken by the spill engine
refetches            each lookup that starts a refetch
corrected            each lookup, refetch, spill or eviction that read a record
                     with a corrected error (several in one read count once)
===================  =========================================================

A request that is replayed after a refetch counts once as a lookup.

Directory errors
~~~~~~~~~~~~~~~~

Each directory record carries seven check bits of an extended Hamming code
over its 57 data bits (Ugryumov, Digital Circuit Design, 3rd ed., section
2.7). A single-bit error is corrected, written back on the next write of the
set, and counted. A double-bit error cannot be corrected and is logged. The
record is then taken as held unique by every agent, so a read that finds it
back-invalidates every agent other than the requester before it proceeds, and
a WR_BACK or EVICT of the line has its usual outcome for that state.
Spilled records carry the same code and are treated alike when they are
refetched.

Resets
------

=================  ==================  =================================================================
reset              minimum length      what it does
=================  ==================  =================================================================
``rst_n``          32 ``clk`` cycles   Resets all ``clk`` logic and drops every outstanding transfer on
                                       the upstream, snoop and AXI ports. The banks then clear their
                                       tags and directory, which takes 300 cycles after ``rst_n``
                                       rises; ``upN_req_ready`` stays low until every bank is done.
``apb_presetn``    4 ``apb_pclk``      Resets the APB side of the register handshake. An access in
                   cycles              flight is dropped (a write may or may not have been applied),
                                       and the ``clk`` side finishes its half and discards the answer.
=================  ==================  =================================================================

``rst_n`` is also the reset of the AXI interface, shared with the memory
controller as AXI requires, and of the interconnect's side of the upstream and
snoop ports. A reset of ``clk`` alone therefore drops every outstanding
transfer on both sides of those ports, and the interconnect and the memory
controller reset with it. A reset of ``apb_pclk`` alone leaves the cache, the
counters and every ``clk`` port running.

During a reset of ``clk`` alone, an APB access that the ``clk`` side
acknowledged before the second ``clk`` edge after ``rst_n`` fell can still
complete, with ``apb_pready`` high no later than the third rising edge of
``apb_pclk`` after the fall. Any other access waits with ``apb_pready`` low and
completes once ``rst_n`` has risen. A CONTROL write whose ``apb_pready`` the
master takes more than three ``clk`` cycles after ``rst_n`` falls is applied
again after the reset, one taken more than one ``clk`` cycle before the fall is
cleared by the reset, and either can happen in between.

No port accepts a transfer while the logic behind it is in reset or clearing
its tags and directory. The first request accepted after the clearing ends is
handled normally.

Partition ``slc_bank``
----------------------

The four banks are one partition design, ``slc_bank``, placed as ``u_bank0``
to ``u_bank3`` from west to east. All traffic between the top and banks 1 to 3
crosses the banks to their west inside the partitions, in lanes. Lane 0 of a
partition's west edge is its own. The partition registers every other lane
once and rotates it by one position, so one design serves every position.

==============  =====  ====  =====================================================
prefix          edge   dir   lanes
==============  =====  ====  =====================================================
``wi_l0_``       west   in    own eastbound lane, straight to the lookup pipeline
``wi_l1_`` to    west   in    eastbound lanes of banks further east, registered and
``wi_l3_``                    sent on as ``eo_l0_`` to ``eo_l2_``
``wo_l0_``       west   out   own westbound lane
``wo_l1_`` to    west   out   registered copies of ``ei_l0_`` to ``ei_l2_``
``wo_l3_``
``eo_l0_`` to    east   out   registered copies of ``wi_l1_`` to ``wi_l3_``
``eo_l2_``
``ei_l0_`` to    east   in    westbound lanes of banks further east
``ei_l2_``
==============  =====  ====  =====================================================

The top drives ``u_bank0``'s ``wi_lK_`` with bank K's lane and reads bank K's
westbound lane on ``u_bank0``'s ``wo_lK_``. Unused lane inputs are tied low and
unused outputs are left open. The partition's other ports are ``clk``,
``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

Eastbound lane
~~~~~~~~~~~~~~

=====================  =====  =============================================================
signal                 width  description
=====================  =====  =============================================================
``cmd_valid``          1      a command
``cmd``                64     command fields, below
``data_valid``         1      a data beat
``data``               256    data beat
``data_fill``          1      1 for fill data from DRAM, 0 for upstream write data
``data_slot``          6      fill data: the transaction entry; write data: the snoop slot
                              of a SNP_ACK, else zero
``data_beat``          1      beat number
``credit_memory``      1      returns one memory-read credit to the bank
``credit_snoop``       1      returns one snoop credit
``credit_writeback``   1      returns one writeback-buffer credit
``rst_n``              1      the lane's reset, registered at every station before it is
                              used, so the lane takes nothing in the first cycle in which
                              its ``rst_n`` is high
=====================  =====  =============================================================

=========  =======  ===================================================
bits       field    description
=========  =======  ===================================================
[3:0]      opcode   0 to 4 as the upstream opcodes, 8 RETURN, 9 VICTIM
[4]        port     upstream port of the request
[8:5]      source   requesting agent
[16:9]     id       transaction id
[48:17]    line     bank-local line address, address bits [39:8]
[54:49]    slot     SNP_ACK: the snoop slot
[55]       data     SNP_ACK: data follows
[56]       pending  SNP_ACK: a WR_BACK is outstanding
[63:57]    zero
=========  =======  ===================================================

The upstream write data of a WR_BACK or data-carrying SNP_ACK travels on the
same lane, beat 0 in the cycle of its command and beat 1 in the next. Fill data
uses the data bus in any other cycle, one beat at a time, in any order.

RETURN and VICTIM are issue slots that the top grants to the bank. RETURN
(with its port) lets the bank send its oldest late response for that port.
VICTIM lets the bank send one victim line. Neither takes a lookup credit.

Westbound lane
~~~~~~~~~~~~~~

=======================  =====  =============================================================
signal                   width  description
=======================  =====  =============================================================
``rsp_valid``            1      a response or victim beat
``rsp_kind``             3      0 DATA, 1 DONE, 2 RETRY, 3 ERROR, 4 VICTIM
``rsp_port``             1      upstream port
``rsp_id``               8      transaction id
``rsp_beat``             1      beat number
``rsp_data``             256    data beat
``mem_valid``            1      a memory request
``mem_write``            1      0 a miss read (takes a memory credit), 1 the address of
                                the victim line whose beat 0 is in ``rsp_*`` this cycle
``mem_line``             32     bank-local line address
``mem_slot``             6      transaction entry of a miss read
``snp_valid``            1      a back-invalidation (takes a snoop credit)
``snp_line``             32     bank-local line address
``snp_targets``          16     agents to invalidate
``snp_slot``             6      tracking slot, 0 to 39 for entries, 56 to 63 for the spill
                                engine
``credit``               1      returns one lookup credit
``return_request``       2      one late response ready for port 0 or port 1
``victim_request``       1      one victim line ready (the bank holds a writeback credit)
``ready``                1      tags and directory cleared
``event``                9      one-cycle event pulses, in the order of the counters
                                (lookup, hit, miss, retry, back-invalidation, spill,
                                refetch, corrected, uncorrectable)
``ecc_record``           11     directory set [10:3] and way [2:0] of an ECC event
=======================  =====  =============================================================

Partition timing
~~~~~~~~~~~~~~~~

A command that is on ``wi_l0_cmd`` in cycle *c* gets its fixed-slot response
on ``wo_l0_rsp_*`` in cycle *c* + 4 (beat 0) and *c* + 5 (beat 1). A RETURN
or VICTIM command is answered in the same slot. Every command but RETURN and
VICTIM takes one of the top's 12 lookup credits for the bank, which comes back
on ``credit`` once the command's directory write has drained or it is known to
write nothing. A command on ``wi_l0_cmd`` in cycle *c* that writes nothing
returns its credit in cycle *c* + 4, or later while other credits are due or the
bank holds its credits back. The top must hold a credit before it issues, and
issues at most one command a cycle to a bank.

The top reserves the bank's westbound bus for the fixed slot of every command
it issues: two cycles for RD_SHARED, RD_UNIQUE, RETURN and VICTIM, one cycle for
WR_BACK and EVICT, and none for SNP_ACK. A command whose slot would overlap a
reserved cycle is not issued, so a command in the cycle after a read can only be
a SNP_ACK. The port read bus is reserved in the same way for every slot that
can carry a response.

==========  ======================  =============================================
credit      starting count a bank   returned
==========  ======================  =============================================
lookup      12 (held by the top)    on ``credit``
memory      4 (held by the bank)    on ``credit_memory`` when the read leaves the
                                    top's memory queue
snoop       4 (held by the bank)    on ``credit_snoop`` when the back-invalidation
                                    leaves the top's snoop queue
writeback   16 (held by the bank)   on ``credit_writeback`` when the line's B
                                    response arrives
==========  ======================  =============================================

In every fixed slot the bank drives exactly one of DATA (two beats), DONE,
RETRY, ERROR or nothing (``rsp_valid`` low, the request continues in the
transaction table). A response that comes later asks for a RETURN slot with
``return_request``. The top counts these requests and grants RETURN slots in
order.
